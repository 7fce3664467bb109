import numpy as np

WINDOW = 32
PHASES = 32
PHASE_STEPS = 16            # phases per sample
TAU_MAX = 8191
START_BEFORE_TRIGGER = 2    # tau starts this many samples before the trigger sample
TEMPLATE_ONE = 16384
MATRIX_ONE = 65536
RING_DELAY = 40
CHANNELS = 16


# ARITHMETIC

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# PULSE SHAPE AND TABLES

SHAPING_TIME = 2.5
TEMPLATE_DELAY = 0.75       # shape origin after the template origin, in samples


def shape(x):
    x = np.asarray(x, dtype=float)
    scaled = np.where(x > 0, x, 0.0) / (2 * SHAPING_TIME)
    return np.where(x > 0, scaled ** 2 * np.exp(2 - 2 * scaled), 0.0)


def shape_slope(x):
    x = np.asarray(x, dtype=float)
    positive = np.where(x > 0, x, 1.0)
    slope = shape(positive) * (2 / positive - 1 / SHAPING_TIME)
    return np.where(x > 0, slope, 0.0)


def build_template():
    """Template t_p[k] = s(k - p/16 - delay) and its derivative by the delay, d_p[k] = -s'(k - p/16 - delay)."""
    template = []
    derivative = []
    for phase in range(PHASES):
        x = np.arange(WINDOW) - phase / PHASE_STEPS - TEMPLATE_DELAY
        template.append([int(v) for v in np.rint(shape(x) * TEMPLATE_ONE)])
        derivative.append([int(v) for v in np.rint(-shape_slope(x) * TEMPLATE_ONE)])
    return template, derivative


def build_matrix(template, derivative):
    """Inverse of the normal matrix of (t, d) for every phase, 1.0 = 65536."""
    matrix = []
    for phase in range(PHASES):
        t = np.array(template[phase], dtype=float) / TEMPLATE_ONE
        d = np.array(derivative[phase], dtype=float) / TEMPLATE_ONE
        normal = np.array([[t @ t, t @ d], [t @ d, d @ d]])
        inverse = np.linalg.inv(normal) * MATRIX_ONE
        m00 = sat(int(round(inverse[0, 0])), 24)
        m01 = sat(int(round(inverse[0, 1])), 24)
        m11 = sat(int(round(inverse[1, 1])), 24)
        matrix.append((m00, m01, m11))
    return matrix


def template_words(template, derivative):
    words = []
    for phase in range(PHASES):
        for pair in range(WINDOW // 2):
            k = 2 * pair
            word = to_unsigned(template[phase][k], 16)
            word |= to_unsigned(derivative[phase][k], 16) << 16
            word |= to_unsigned(template[phase][k + 1], 16) << 32
            word |= to_unsigned(derivative[phase][k + 1], 16) << 48
            words.append(word)
    return words


# Unused matrix bits hold a pattern, because the engine must ignore them.
MATRIX_FILL_EVEN = (0xA5 << 24) | (0x3C << 56)
MATRIX_FILL_ODD = 0x96C3_5AF0_0F << 24


def matrix_words(matrix):
    words = []
    for phase in range(PHASES):
        m00, m01, m11 = matrix[phase]
        words.append(to_unsigned(m00, 24) | (to_unsigned(m01, 24) << 32) | MATRIX_FILL_EVEN)
        words.append(to_unsigned(m11, 24) | MATRIX_FILL_ODD)
    return words


SHAPE_LENGTH = WINDOW * PHASE_STEPS


def adc_shape_table(template):
    """Template at 1/16 sample steps from its origin, 1.0 = 16384, as the bench builds ADC pulses from it."""
    table = [0] * SHAPE_LENGTH
    for x in range(SHAPE_LENGTH):
        k = (x + 15) >> 4
        phase = 16 * k - x
        if k < WINDOW:
            table[x] = template[phase][k]
    return table


# ADC STIMULUS

def adc_samples(channel, pulses, pedestal, seed, amplitude, first, count, table):
    """ADC words of one channel for relative counts first .. first+count-1.

    pulses holds (template origin in 1/16 sample, height in ADC LSB).
    """
    rel = np.arange(first, first + count, dtype=np.int64)
    h = (rel * 0x9E3779B1 + channel * 0x85EBCA77 + seed) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    h = (h * 0x297A2D39) & 0xFFFFFFFF
    h ^= h >> 15
    value = pedestal + ((h >> 8) % (2 * amplitude + 1)) - amplitude
    shape_array = np.array(table, dtype=np.int64)
    for start, height in pulses:
        low = max(first, -(-start // 16))
        high = min(first + count, (start + SHAPE_LENGTH - 1) // 16 + 1)
        if low >= high:
            continue
        index = np.arange(low, high, dtype=np.int64)
        x = index * 16 - start
        value[low - first:high - first] += (height * shape_array[x] + 8192) >> 14
    return np.clip(value, 0, 4095)


# CAPTURE

class CaptureSettings:
    def __init__(self, baseline, threshold, rearm, enabled):
        self.baseline = baseline
        self.threshold = threshold
        self.rearm = rearm
        self.enabled = enabled


def capture(adc, first, timeline):
    """Samples in the ring and trigger counts of one channel.

    timeline holds (relative count, CaptureSettings) in order; a setting is in
    force from its count on. The below-threshold run is taken as full at the
    first count, because every case starts with a quiet stretch.
    """
    ring = np.zeros(len(adc), dtype=np.int64)
    triggers = []
    below_run = 255
    was_enabled = True
    step = 0
    settings = timeline[0][1]
    for index in range(len(adc)):
        rel = first + index
        while step + 1 < len(timeline) and timeline[step + 1][0] <= rel:
            step += 1
            settings = timeline[step][1]
        y = int(adc[index]) - settings.baseline
        ring[index] = y
        if not settings.enabled:
            below_run = 0
            was_enabled = False
            continue
        if not was_enabled:
            was_enabled = True
        rearm = max(1, settings.rearm)
        if y >= settings.threshold:
            if below_run >= rearm:
                triggers.append(rel)
            below_run = 0
        else:
            below_run = min(255, below_run + 1)
    return ring, triggers


# FIT

class Tables:
    def __init__(self):
        self.template, self.derivative = build_template()
        self.matrix = build_matrix(self.template, self.derivative)


def window_start(trigger, pretrigger, local_channel):
    start = trigger - pretrigger
    return start - ((start - (local_channel & 1)) & 1)


def window_back(trigger, pretrigger, local_channel):
    """pretrigger + a0, the samples by which the window starts before its trigger."""
    return trigger - window_start(trigger, pretrigger, local_channel)


def overlap_offset(dist, back, previous_back):
    """D, from the previous window's first sample to this window's.

    Each back is that window's pretrigger + a0, with the pretrigger in force at
    its handover.
    """
    return dist + previous_back - back


def fit(y, trigger_index, record, offset, tables, phases=None):
    """Three Gauss-Newton iterations on one window; returns (A, tau, R).

    trigger_index is n_trig - f, and record holds the previous pulse's
    amplitude and tau[12:6]. The phases whose template and matrix words the fit
    reads are added to phases.
    """
    t = tables.template
    d = tables.derivative
    y = list(y)
    if phases is None:
        phases = set()
    if record is not None:
        amplitude_prev, position_prev = record
        phase_prev = position_prev & 31
        shift = offset - 2 * (position_prev >> 5)
        if shift < WINDOW:
            phases.add(phase_prev)
            for k in range(max(0, -shift), min(WINDOW, WINDOW - shift)):
                y[k] = sat(y[k] - ((amplitude_prev * t[phase_prev][shift + k]) >> 16), 16)
    amplitude = clamp(4 * max(y), 16, 65535)
    tau = clamp(1024 * (trigger_index - START_BEFORE_TRIGGER), 0, TAU_MAX)
    for _ in range(3):
        phase = (tau >> 6) & 31
        delay = 2 * (tau >> 11)
        phases.add(phase)
        tp = t[phase]
        dp = d[phase]
        g0 = 0
        g1 = 0
        for k in range(delay, WINDOW):
            residual = y[k] - ((amplitude * tp[k - delay]) >> 16)
            g0 += residual * tp[k - delay]
            g1 += residual * dp[k - delay]
        big0 = sat(g0 >> 14, 24)
        big1 = sat(g1 >> 14, 24)
        m00, m01, m11 = tables.matrix[phase]
        step_amplitude = sat((m00 * big0 + m01 * big1) >> 14, 24)
        u = sat((m01 * big0 + m11 * big1) >> 16, 24)
        reciprocal = (1 << 26) // amplitude
        step_tau = sat((u * reciprocal) >> 14, 16)
        amplitude = clamp(amplitude + step_amplitude, 16, 65535)
        tau = clamp(((tau >> 6) << 6) + step_tau, 0, TAU_MAX)
    reciprocal = (1 << 26) // amplitude
    return amplitude, tau, reciprocal


# CORRECTION AND EVENT WORD

def correct(amplitude, reciprocal, fitted_time, gain, offset, time_offset, walk):
    offset = to_signed(offset, 16)
    time_offset = to_signed(time_offset, 16)
    energy = clamp(((amplitude * gain) >> 14) + offset, 0, 65535)
    time = fitted_time + time_offset - ((walk * reciprocal) >> 16)
    fine = sat(time >> 4, 12)
    return energy, fine


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def event_word(channel, energy, fine, timestamp):
    return ((channel & 0xF) << 60) | ((energy & 0xFFFF) << 44) | ((fine & 0xFFF) << 32) | (timestamp & 0xFFFFFFFF)


# EVENT STREAM

class Trigger:
    def __init__(self, channel, count, dist):
        self.channel = channel
        self.count = count
        self.dist = dist
        self.variants = []          # (A, ft, R) for each length of the fitted chain before it


def expected_stream(rings, trigger_lists, first, pretrigger, overlap_enable, tables, max_variants=16, phases=None,
                    handover=None):
    """Triggers of all channels in stream order, each with its fit variants.

    Variant v is the result when the v triggers before it on that channel were
    fitted (v = 0: the overlap record is empty); the last variant holds for any
    longer chain. A window takes the pretrigger and overlap enable in force at
    its handover. handover maps (channel, count) to those two where an APPLY
    changes them while records wait; otherwise pretrigger and overlap_enable
    hold for every trigger.
    """
    stream = []
    for channel in range(CHANNELS):
        local = channel & 3
        previous_count = None
        previous_back = None
        previous_variants = []
        for count in trigger_lists[channel]:
            dist = 63 if previous_count is None else min(63, count - previous_count)
            trigger = Trigger(channel, count, dist)
            settings = (pretrigger, overlap_enable) if handover is None else handover[(channel, count)]
            trigger.pretrigger, trigger.overlap = settings
            start = window_start(count, trigger.pretrigger, local)
            trigger.start = start
            window = [int(v) for v in rings[channel][start - first:start - first + WINDOW]]
            back = count - start
            offset = WINDOW + 6 if previous_back is None else overlap_offset(dist, back, previous_back)
            # A previous pulse at tau[12:11] = 3 reaches 6 samples further.
            depends = trigger.overlap and offset < WINDOW + 6 and previous_variants
            results = [fit(window, count - start, None, offset, tables, phases)]
            if depends:
                for chain in range(1, min(len(previous_variants) + 1, max_variants)):
                    amplitude_prev, tau_prev, _ = previous_variants[chain - 1]
                    results.append(fit(window, count - start, (amplitude_prev, tau_prev >> 6), offset, tables, phases))
                if len(previous_variants) + 1 > max_variants:
                    raise ValueError("overlap chain of channel %d at %d is too long" % (channel, count))
            for amplitude, tau, reciprocal in results:
                trigger.variants.append((amplitude, (start - count) * 1024 + tau, reciprocal))
            previous_variants = results
            previous_count = count
            previous_back = back
            stream.append(trigger)
    stream.sort(key=lambda item: (item.count, item.channel))
    return stream
