#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# Plain buffers and the delay cells that hold repair puts on scan paths.
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd[123]_1)$")
IDENTIFIER = r"(?:\\\S+\s|[^\s(){},\\]+)"
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|" + IDENTIFIER + r")?\s*\)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")


def read_text(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def net_list(expression):
    """Nets of a pin connection, least significant bit first"""
    expression = expression.strip()
    if expression.startswith("{"):
        items = re.findall(IDENTIFIER, expression[1:-1])
    else:
        items = [expression]
    return [item.strip() for item in reversed(items)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)


# PORT DIRECTIONS
# Declarations inside tasks also land here, which only adds unused pins.
direction = defaultdict(dict)


def read_directions(text):
    for name, body in MODULE.findall(text):
        for kind, _, _, _, names in DECLARATION.findall(body):
            for pin in names.split(","):
                direction[name][pin.strip()] = kind


# NETLIST
def read_netlist(text, modules):
    for name, body in MODULE.findall(text):
        module = modules.setdefault(name, Module(name))
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            instance = re.match(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if declaration:
                kind, bus, msb, lsb, names = declaration.groups()
                for port in names.split(","):
                    port = port.strip()
                    if bus:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            module.ports[f"{port}[{bit}]"] = kind
                    else:
                        module.ports[port] = kind
            elif assignment:
                left, right = (side.strip() for side in assignment.groups())
                inst = f"assign {left}"
                module.cells[inst] = "="
                module.pins[inst] = {"A": [right], "X": [left]}
                module.loads[right].append((inst, "A"))
                module.drivers[left].append((inst, "X"))
            elif instance:
                cell, inst, connections = instance.groups()
                inst = inst.strip()
                module.cells[inst] = cell
                module.pins[inst] = {}
                for pin, expression in PIN.findall(connections):
                    nets = net_list(expression) if expression else []
                    module.pins[inst][pin] = nets
                    output = direction[cell].get(pin) == "output"
                    for net in nets:
                        (module.drivers if output else module.loads)[net].append((inst, pin))


def is_buffer(cell):
    return cell == "=" or BUFFER.match(cell) is not None


def net_drivers(module, net):
    found = list(module.drivers.get(net, []))
    if module.ports.get(net) == "input":
        found.append(("port", net))
    return found


def chain_sinks(module, net, passed):
    """Scan inputs reached from a net through buffers"""
    passed.append(net)
    if re.match(r"^scan_out\[\d+\]$", net) and net in module.ports:
        return [("port", int(net[9:-1]))]
    sinks = []
    for inst, pin in module.loads.get(net, []):
        cell = module.cells[inst]
        if is_buffer(cell):
            sinks += chain_sinks(module, module.pins[inst]["X"][0], passed)
        elif cell.startswith("sg13g2_sdf") and pin == "SCD":
            sinks.append(("flop", inst))
        elif cell.startswith("sg13g2_dllrq") and pin == "D":
            sinks.append(("latch", inst))
        elif pin == "scan_in" and cell in modules:
            sinks.append(("block", inst, module.pins[inst]["scan_in"].index(net)))
    return sinks


def from_scan_enable(module, net, seen):
    """Whether a net comes from the scan_en port through buffers only"""
    if net in seen:
        return seen[net]
    result = False
    found = net_drivers(module, net)
    if len(found) == 1:
        inst, pin = found[0]
        if inst == "port":
            result = net == "scan_en"
        elif is_buffer(module.cells[inst]):
            result = from_scan_enable(module, module.pins[inst]["A"][0], seen)
    seen[net] = result
    return result


def holds_in_shift(module, inst, enable_seen):
    """Whether a scan flop off the chains keeps its value in shift: its scan input comes
    from its own Q through buffers, and its scan enable is scan_en"""
    pins = module.pins[inst]
    if "SCD" not in pins or "SCE" not in pins or "Q" not in pins:
        return False
    if not from_scan_enable(module, pins["SCE"][0], enable_seen):
        return False
    net = pins["SCD"][0]
    for _ in range(16):
        found = net_drivers(module, net)
        if len(found) != 1:
            return False
        driver, pin = found[0]
        if driver == inst:
            return pin == "Q"
        if driver == "port" or not is_buffer(module.cells[driver]):
            return False
        net = module.pins[driver]["A"][0]
    return False


def describe(module, driver):
    inst, pin = driver
    return f"port {pin}" if inst == "port" else f"{inst} ({module.cells[inst]} {pin})"


# CHAINS
def trace_chain(module, chain, results, reached, enable_seen):
    net = f"scan_in[{chain}]"
    flops = latches = 0
    problems = []
    blocks = []
    last = f"port {net}"
    complete = False
    blocks_complete = True
    if net not in module.ports:
        return 0, 0, [f"no port {net}"], [], complete
    while True:
        passed = []
        sinks = chain_sinks(module, net, passed)
        for passed_net in passed:
            found = net_drivers(module, passed_net)
            if len(found) != 1:
                names = ", ".join(describe(module, driver) for driver in found)
                problems.append(f"net {passed_net} after {last} has {len(found)} drivers: {names}")
        if not sinks:
            problems.append(f"broken after {last}: net {net} reaches no scan input")
            break
        if len(sinks) > 1:
            problems.append(f"forks after {last} into {sinks}")
            break
        kind, inst = sinks[0][0], sinks[0][1]
        if kind == "port":
            complete = inst == chain
            if not complete:
                problems.append(f"ends at scan_out[{inst}]")
            break
        if sinks[0] in reached:
            problems.append(f"passes {inst} twice")
            break
        reached.add(sinks[0])
        if kind == "flop":
            flops += 1
            enable = module.pins[inst]["SCE"][0]
            if not from_scan_enable(module, enable, enable_seen):
                problems.append(f"{inst} has SCE on {enable}, not scan_en")
            net = module.pins[inst]["Q"][0]
        elif kind == "latch":
            latches += 1
            net = module.pins[inst]["Q"][0]
        else:
            bit = sinks[0][2]
            block_flops, block_latches, block_problems, _, block_complete = results[(module.cells[inst], bit)]
            blocks_complete = blocks_complete and block_complete
            flops += block_flops
            latches += block_latches
            if block_problems:
                problems.append(f"passes {inst} chain {bit}, which fails")
            blocks.append(f"{inst} chain {bit} ({block_flops} flops, {block_latches} latches)")
            net = module.pins[inst]["scan_out"][bit]
        last = inst
    return flops, latches, problems, blocks, complete and blocks_complete


if len(sys.argv) < 4 or "--" not in sys.argv:
    sys.exit("usage: trace_chains.py TOP PLUSARGS_FILE NETLIST... -- MODEL...")
top, plusargs_file = sys.argv[1], sys.argv[2]
split = sys.argv.index("--")
netlists = sys.argv[3:split]
for path in sys.argv[split + 1:]:
    read_directions(read_text(path))
texts = [read_text(path) for path in netlists]
for text in texts:
    read_directions(text)
modules = {}
for text in texts:
    read_netlist(text, modules)
if top not in modules:
    print(f"{top}: no such module in {', '.join(netlists)}")
    sys.exit(1)

# Hardened blocks first, then the top that instantiates them
results = {}
failures = 0
lengths = []
for name in [name for name in modules if name != top] + [top]:
    module = modules[name]
    chains = sum(1 for port in module.ports if re.match(r"^scan_in\[\d+\]$", port))
    reached = set()
    enable_seen = {}
    lengths = []
    for chain in range(chains):
        flops, latches, problems, blocks, complete = results[(name, chain)] = trace_chain(module, chain, results, reached, enable_seen)
        through = f", through {', '.join(blocks)}" if blocks else ""
        print(f"{name} chain {chain}: {flops} flops, {latches} lockup latches{through}")
        for problem in problems:
            print(f"{name} chain {chain}: {problem}")
        failures += len(problems)
        lengths.append(flops if complete else -1)

    missed = [inst for inst, cell in module.cells.items()
              if re.match(r"^sg13g2_(sdf|dllrq)", cell) and (("flop", inst) not in reached and ("latch", inst) not in reached)]
    # A clock divider stays off the chains and holds in shift (flow/scan.tcl)
    holding = [inst for inst in missed if holds_in_shift(module, inst, enable_seen)]
    for inst in holding:
        print(f"{name}: {inst} is on no chain and holds its value in shift")
    missed = [inst for inst in missed if inst not in holding]
    if missed:
        print(f"{name}: {len(missed)} scan cells on no chain, first {missed[0]}")
        failures += 1

# The shift length in clocks is the flop count. A lockup latch adds no cycle,
# because it passes its data in the low phase before the next rising edge.
with open(plusargs_file, "w") as file:
    for chain, length in enumerate(lengths):
        file.write(f"+length{chain}={length}\n")
sys.exit(1 if failures else 0)
