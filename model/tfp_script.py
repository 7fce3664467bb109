import tfp_model as model

# REGISTER MAP

ID = 0x000
ENABLE = 0x004
CONTROL = 0x008
APPLY = 0x00C
STATUS = 0x010
TRIGGERS = 0x014
DROPS = 0x018
STALE = 0x01C
CORE_LOST = 0x020
RO_LOST = 0x024
TIME_LOW = 0x028
TIME_HIGH = 0x02C
ORIGIN_LOW = 0x030
ORIGIN_HIGH = 0x034
LOAD_ADDR = 0x040
LOAD_DATA0 = 0x044
LOAD_DATA1 = 0x048
LOAD_WRITE = 0x04C
LOAD_READ = 0x050

BASELINE = 0x00
THRESHOLD = 0x04
REARM = 0x08
GAIN = 0x0C
OFFSET = 0x10
TIME_OFFSET = 0x14
WALK = 0x18

CHANNEL_DEFAULTS = {BASELINE: 0, THRESHOLD: 0xFFF, REARM: 4, GAIN: 0x1000, OFFSET: 0, TIME_OFFSET: 0, WALK: 0}
CHANNEL_MASKS = {BASELINE: 0xFFF, THRESHOLD: 0xFFF, REARM: 0xFF, GAIN: 0xFFFF, OFFSET: 0xFFFF,
                 TIME_OFFSET: 0xFFFF, WALK: 0xFFFF}


def channel_register(channel, field):
    return 0x100 + 32 * channel + field


def default_registers():
    registers = {ENABLE: 0, CONTROL: 8, LOAD_ADDR: 0, LOAD_DATA0: 0, LOAD_DATA1: 0}
    for channel in range(16):
        for field, value in CHANNEL_DEFAULTS.items():
            registers[channel_register(channel, field)] = value
    return registers


def register_mask(address):
    if address == ENABLE:
        return 0xFFFF
    if address == CONTROL:
        return 0x10F
    if address == LOAD_ADDR:
        return 0x711FF
    if address in (LOAD_DATA0, LOAD_DATA1):
        return 0xFFFFFFFF
    return CHANNEL_MASKS[(address - 0x100) % 32]


# OPCODES

OP_WAIT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_APPLY = 0x04
OP_LOAD_ALL = 0x05
OP_REGCHECK = 0x06
OP_SYNC = 0x07
OP_RESET = 0x08
OP_READY = 0x09
OP_EPOCH = 0x0A
OP_DRAIN = 0x0B
OP_END = 0x0C
OP_LOAD_WRITE = 0x0D
OP_LOAD_READ = 0x0E
OP_MEASURE = 0x0F
OP_RESET_DURING = 0x10
OP_WAIT_IDLE = 0x11
OP_FIFO_FILL = 0x12
OP_WATCHDOG = 0x13
OP_ADC = 0x16
OP_ADC_DELAY = 0x17
OP_TIMECHECK = 0x18
OP_LOAD_CUT = 0x19

RESET_CORE = 1
RESET_APB = 2
RESET_RO = 4

# Flags of OP_RESET
RESET_PROBE = 0x10          # accesses while the reset is low
RESET_FIRST_ACCESS = 0x20   # a core access and ro_ready in the first cycle after release
RESET_FIFO_EXACT = 0x40     # every event not yet read must be counted as lost

# Flags of OP_EPOCH
EPOCH_ABSOLUTE = 0x01
EPOCH_LOSSES = 0x02         # losses after the fit may occur, so the overlap chain is uncertain
EPOCH_STRICT = 0x04         # no event may be missing

# Flags of OP_DRAIN
DRAIN_DROPS = 0x02
DRAIN_STALE = 0x04
DRAIN_CORE_LOST = 0x08

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

# Rough durations in sample periods (16.667 ns), used only to lay out schedules.
SAMPLE_NS = 1000.0 / 60.0
APB_NS = 40.0
COST_WRITE = 2 * APB_NS / SAMPLE_NS
COST_CORE = 20 * APB_NS / SAMPLE_NS
COST_APPLY = 150
APPLY_WINDOW = 180          # the switch of the capture settings lies inside this many samples


class Run:
    def __init__(self, name, seed, stimulus_length):
        self.name = name
        self.seed = seed
        self.ops = []
        self.pulses = []
        self.pedestal = [0] * 16
        self.noise = [2] * 16
        self.registers = default_registers()
        self.timeline = {channel: [] for channel in range(16)}
        self.blocked = []
        self.stimulus_length = stimulus_length
        self.cursor = None
        self.recording = False
        self.kept = set()

    # SCRIPT

    def op(self, code, x=0, a=0, d=0):
        self.ops.append((code, x & 0xFFFF, a & 0xFFFFFFFF, d & 0xFFFFFFFFFFFFFFFF))

    def advance(self, samples):
        if self.cursor is not None:
            self.cursor += samples

    def wait(self, rel, on_time=True):
        if self.cursor is not None and rel < self.cursor:
            raise ValueError("%s: schedule needs count %d but the script reaches it at about %d"
                             % (self.name, rel, self.cursor))
        self.op(OP_WAIT, 1 if on_time else 0, rel)
        if self.cursor is not None:
            self.cursor = rel

    def write(self, address, value, strobe=0xF, error=False):
        if self.recording:
            self.op(OP_WRITE, strobe | (0x100 if error else 0), address, value)
        if not error and address in self.registers:
            keep = 0
            for lane in range(4):
                if not (strobe >> lane) & 1:
                    keep |= 0xFF << (8 * lane)
            merged = (self.registers[address] & keep) | (value & ~keep)
            self.registers[address] = merged & register_mask(address)
        self.advance(COST_WRITE)

    def read(self, address, mode=0, value=0):
        self.op(OP_READ, mode, address, value)
        self.advance(COST_CORE)

    def set_register(self, address, value):
        value &= register_mask(address)
        if self.registers[address] != value:
            self.write(address, value)

    def set_channel(self, channel, **fields):
        names = {"baseline": BASELINE, "threshold": THRESHOLD, "rearm": REARM, "gain": GAIN,
                 "offset": OFFSET, "time_offset": TIME_OFFSET, "walk": WALK}
        for key, value in fields.items():
            self.set_register(channel_register(channel, names[key]), value)

    def capture_settings(self, channel):
        return model.CaptureSettings(
            self.registers[channel_register(channel, BASELINE)],
            self.registers[channel_register(channel, THRESHOLD)],
            self.registers[channel_register(channel, REARM)],
            bool((self.registers[ENABLE] >> channel) & 1))

    @property
    def pretrigger(self):
        return self.registers[CONTROL] & 0xF

    @property
    def overlap(self):
        return bool((self.registers[CONTROL] >> 8) & 1)

    def apply(self, rel=None, error=False):
        """APPLY at relative count rel; the capture settings switch inside the window after it."""
        if rel is not None:
            self.wait(rel)
        self.op(OP_APPLY, 0x100 if error else 0)
        if error:
            self.advance(COST_CORE)
            return
        switch = (rel if rel is not None else -10 ** 6) + APPLY_WINDOW // 2
        self.note_capture_change(rel, APPLY_WINDOW, switch)
        self.advance(COST_APPLY)

    def note_capture_change(self, rel, window, switch):
        self.fit_settings = (self.pretrigger, self.overlap)
        for channel in range(16):
            settings = self.capture_settings(channel)
            history = self.timeline[channel]
            if history and vars(history[-1][1]) == vars(settings):
                continue
            history.append((switch, settings))
            if rel is not None:
                self.blocked.append((rel - 64, rel + window + 64, channel))

    # PULSES

    def free(self, channel, start, length=40):
        for low, high, blocked_channel in self.blocked:
            if blocked_channel == channel and start + length >= low and start - 24 <= high:
                return False
        return True

    def pulse(self, channel, time, height, keep=True):
        """A pulse whose template origin lies at relative count time (a float, in samples)."""
        start = int(round(time * model.PHASE_STEPS))
        if not self.free(channel, start // model.PHASE_STEPS):
            raise ValueError("%s: pulse on channel %d at %.2f lies in an uncertain window"
                             % (self.name, channel, time))
        if keep:
            self.kept.add(len(self.pulses))
        self.pulses.append((channel, start, height))

    def pulse_if_free(self, channel, time, height, keep=False):
        if self.free(channel, int(time)):
            self.pulse(channel, time, height, keep)
            return True
        return False
