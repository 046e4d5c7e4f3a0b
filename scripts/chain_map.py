#!/usr/bin/env python3
# Scan chain map

import argparse
import os
import re
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 scripts/chain_map.py"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LEFS = [
    "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "platforms/asap7/lef/fakeregfile_32x46.lef",
    "platforms/asap7/lef/fakeregfile_128x64.lef",
]

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
SPARE_FLOP = re.compile(r"(^|[./])spare_g\d+_dff_\d+$")
PLAIN_FLOP = re.compile(r"^DFF")
SCAN_MUX = re.compile(r"^AO22x")
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# Keep the pin directions and sizes of cells, macros and blocks
class Library:
    def __init__(self):
        self.directions = {}
        self.sizes = {}

    def read_lef(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.directions.setdefault(macro, {})
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def add_design(self, design):
        self.directions[design.name] = dict(design.ports)
        if design.die:
            x0, y0, x1, y1 = design.die
            self.sizes[design.name] = (x1 - x0, y1 - y0)

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "OUTPUT"


# Hold one design's ports, cells and connections
class Design:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_net = {}
        self.insts = {}
        self.places = {}
        self.die = None
        self.ranges = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.output_ports = defaultdict(list)

    def connect(self, library):
        for port, direction in self.ports.items():
            net = self.port_net.get(port)
            if net is None:
                continue
            if direction == "INPUT":
                self.drivers[net] = ("", port)
            else:
                self.output_ports[net].append(port)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if library.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, inst):
        return self.insts[inst][0]

    def pin_net(self, inst, pin):
        return self.insts[inst][1].get(pin)

    def driver_inst(self, net):
        driver = self.drivers.get(net)
        return driver[0] if driver and driver[0] else None


# Read Verilog netlists, as synthesis and the layout tools write them
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, constant, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    number = int(re.sub(r"[xXzZ]", "0", digits), base)
    size = int(width) if width else 32
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(size))]


class VerilogReader:
    def __init__(self, tokens, module_ranges):
        self.tokens = tokens
        self.position = 0
        self.module_ranges = module_ranges

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ValueError("expected %r, found %r" % (value, token[1]))
        self.position += 1
        return token[1]

    def bits(self, name, ranges):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def expression(self, ranges):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression(ranges)
                if self.take() == "}":
                    return result
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits("32'd" + value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return self.bits(name, ranges)

    def module(self):
        self.take("module")
        design = Design(self.take())
        while self.take() != ";":
            pass
        ranges = design.ranges
        aliases = {}
        while self.peek()[1] != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                span = None
                if self.peek()[1] == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    span = (high, low)
                while True:
                    name = self.take()
                    if span:
                        ranges[name] = span
                    if word != "wire":
                        for bit in self.bits(name, ranges):
                            design.ports[bit] = word.upper()
                            design.port_net[bit] = bit
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(ranges)
                self.take("=")
                right = self.expression(ranges)
                self.take(";")
                for target, source in zip(left, right):
                    if not source.startswith("1'b"):
                        aliases[target] = source
            else:
                master = word
                if self.peek()[1] == "#":
                    depth = 0
                    self.take("#")
                    while True:
                        symbol = self.take()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    nets = self.expression(ranges) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                    span = self.module_ranges.get(master, {}).get(pin)
                    if span is None and len(nets) > 1:
                        span = (len(nets) - 1, 0)
                    if span is None:
                        pins[pin] = nets[0] if nets else None
                    else:
                        step = -1 if span[0] >= span[1] else 1
                        for bit, net in zip(range(span[0], span[1] + step, step), nets):
                            pins["%s[%d]" % (pin, bit)] = net
                self.take(")")
                self.take(";")
                design.insts[name] = (master, pins)
        self.take("endmodule")

        # Fold assignments, so that a port and the net that drives it are one net
        def canonical(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net
        # Name a folded net after its output port
        rename = {}
        for target in aliases:
            rename[canonical(target)] = target if target in design.ports else canonical(target)
        for name, (master, pins) in design.insts.items():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = rename.get(canonical(net), canonical(net))
        for port in design.port_net:
            design.port_net[port] = rename.get(canonical(port), canonical(port))
        return design


def read_verilog(path, module_ranges, top=None):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    reader = VerilogReader(tokens, module_ranges)
    designs = {}
    while reader.peek()[0] != "end":
        if reader.peek()[1] == "module":
            design = reader.module()
            designs[design.name] = design
        else:
            reader.take()
    if top:
        return designs[top]
    return list(designs.values())[-1]


# Read DEF, for placements and the die too
def read_def(path):
    with open(path) as handle:
        words = handle.read().split()
    design = None
    units = 1000.0
    position = 0
    section = None
    while position < len(words):
        word = words[position]
        if word == "DESIGN":
            design = Design(words[position + 1])
        elif word == "UNITS" and section is None:
            units = float(words[position + 3])
        elif word == "DIEAREA" and section is None:
            numbers = [float(value) / units for value in words[position + 1:position + 10]
                       if re.match(r"^-?\d+$", value)]
            design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = word
            position = words.index(";", position) + 1
            continue
        elif word == "END":
            if words[position + 1] == section:
                section = None
            position += 2
            continue
        elif word == "-" and section:
            end = words.index(";", position)
            entry = [value.replace("\\", "") for value in words[position + 1:end]]
            if section == "COMPONENTS":
                name, master = entry[0], entry[1]
                design.insts[name] = (master, {})
                for index, value in enumerate(entry):
                    if value in ("PLACED", "FIXED") and entry[index + 1] == "(":
                        design.places[name] = (float(entry[index + 2]) / units, float(entry[index + 3]) / units,
                                               entry[index + 5])
            elif section == "PINS":
                port = entry[0]
                if "SPECIAL" not in entry:
                    net = entry[entry.index("NET") + 1] if "NET" in entry else None
                    direction = entry[entry.index("DIRECTION") + 1] if "DIRECTION" in entry else "INPUT"
                    design.ports[port] = direction
                    design.port_net[port] = net
            elif section == "NETS":
                net = entry[0]
                index = 1
                while index < len(entry) and entry[index] == "(":
                    owner, pin = entry[index + 1], entry[index + 2]
                    if owner != "PIN" and owner in design.insts:
                        design.insts[owner][1][pin] = net
                    index = entry.index(")", index) + 1
            position = end + 1
            continue
        position += 1
    return design


def read_design(path, library, module_ranges, top=None):
    if path.endswith(".def"):
        design = read_def(path)
    else:
        design = read_verilog(path, module_ranges, top)
    design.connect(library)
    return design


# Follow a net back through buffers, inverters and clock gates to its source. A clock gate's
# registers stay on the tree of the gate's clock, which the tree builder balances with the rest.
def clock_root(design, net):
    for _ in range(64):
        inst = design.driver_inst(net)
        if inst is None:
            return net
        if CLOCK_GATE.match(design.master(inst)):
            net = design.pin_net(inst, "CLK")
        elif PASS_CELL.match(design.master(inst)):
            net = design.pin_net(inst, "A")
        else:
            return net
    return net


# List the flops with an asynchronous reset or set
def async_flops(design):
    result = []
    for name, (master, pins) in design.insts.items():
        if PLAIN_FLOP.match(master) and ("RESETN" in pins or "SETN" in pins):
            result.append(name)
    return result


# Find the scan mux ahead of such a flop
def scan_mux_of(design, flop):
    inst = design.driver_inst(design.pin_net(flop, "D"))
    if inst and SCAN_MUX.match(design.master(inst)):
        return inst
    return None


# Group synchronizer stages, each fed from the one before on the same clock
def synchronizers(design):
    flops = async_flops(design)
    members = set(flops)
    predecessor = {}
    for flop in flops:
        mux = scan_mux_of(design, flop)
        net = design.pin_net(mux, "A1") if mux else design.pin_net(flop, "D")
        for _ in range(4):
            source = design.driver_inst(net)
            if source is None:
                break
            if source in members:
                if clock_root(design, design.pin_net(source, "CLK")) == clock_root(design, design.pin_net(flop, "CLK")):
                    predecessor[flop] = source
                break
            if not PASS_CELL.match(design.master(source)):
                break
            net = design.pin_net(source, "A")
    successor = {source: stage for stage, source in predecessor.items()}
    groups = []
    for flop in sorted(flops):
        if flop in predecessor:
            continue
        stages = [flop]
        while stages[-1] in successor:
            stages.append(successor[stages[-1]])
        groups.append(stages)
    return groups


# Tell where a flop's reset comes from
def reset_source(design, flop):
    net = clock_root(design, design.pin_net(flop, "RESETN"))
    if net in design.ports:
        return "port", net
    driver = design.driver_inst(net)
    if driver is None:
        return "open", net
    master = design.master(driver)
    if master.startswith("TIE"):
        return "tied", net
    test_mode = design.port_net.get("test_mode")
    if master.startswith("OR") and test_mode in design.insts[driver][1].values():
        return "released", net
    return "inside", net


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.length = 0
        self.inversions = 0
        self.complete = False
        self.faults = []


# Follow each chain from its scan input port to its scan output port, into blocks too
class Tracer:
    def __init__(self, design, blocks):
        self.design = design
        self.blocks = blocks
        self.block_chains = {}

    def block_chain(self, master, port):
        key = (master, port)
        if key not in self.block_chains:
            tracer = Tracer(self.blocks[master], self.blocks)
            self.block_chains[key] = tracer.trace(port)
        return self.block_chains[key]

    # Find where the chain goes from a net, through any buffers and inverters that repair added
    def next_steps(self, net, depth=0, inverted=0):
        design = self.design
        steps = []
        for inst, pin in design.loads.get(net, []):
            master = design.master(inst)
            if SCAN_FLOP.match(master) and pin == "SI":
                steps.append(("flop", inst, None, inverted))
            elif LATCH.match(master) and pin == "D":
                steps.append(("latch", inst, None, inverted))
            elif SCAN_MUX.match(master) and pin == "B1":
                for flop, flop_pin in design.loads.get(design.pin_net(inst, "Y"), []):
                    if flop_pin == "D" and PLAIN_FLOP.match(design.master(flop)):
                        steps.append(("flop", flop, None, inverted))
            elif master in self.blocks:
                match = re.match(r"^scan_in\[(\d+)\]$", pin)
                if match:
                    steps.append(("block", inst, int(match.group(1)), inverted))
            elif PASS_CELL.match(master) and pin == "A" and depth < 32:
                flips = 1 if re.match(r"^(INV|CKINV)", master) else 0
                steps += self.next_steps(design.pin_net(inst, "Y"), depth + 1, inverted ^ flips)
        for port in design.output_ports.get(net, []):
            if port.startswith("scan_out"):
                steps.append(("port", port, None, inverted))
        return steps

    def trace(self, index):
        design = self.design
        chain = Chain(index)
        net = design.port_net.get("scan_in[%d]" % index)
        seen = set()
        while net is not None:
            steps = self.next_steps(net)
            if not steps:
                chain.faults.append("stops at net %s" % net)
                break
            if len(steps) > 1:
                chain.faults.append("forks at net %s into %s" % (net, ", ".join(step[1] for step in steps)))
            kind, name, port, inverted = steps[0]
            chain.inversions += inverted
            if kind == "port":
                chain.complete = True
                chain.end_port = name
                break
            if (name, port) in seen:
                chain.faults.append("loops back to %s" % name)
                break
            seen.add((name, port))
            element = {"kind": kind, "name": name}
            if kind == "flop":
                element["clock"] = clock_root(design, design.pin_net(name, "CLK"))
                element["region"] = ""
                net = design.pin_net(name, "QN")
                chain.length += 1
                chain.inversions += 1
            elif kind == "latch":
                element["clock"] = clock_root(design, design.pin_net(name, "CLK"))
                element["region"] = ""
                net = design.pin_net(name, "Q")
            else:
                inner = self.block_chain(design.master(name), port)
                element.update(clock=clock_root(design, design.pin_net(name, "clk")), region=name, port=port,
                               inner=inner)
                if not inner.complete:
                    chain.faults.append("passes through %s chain %d, which is broken" % (name, port))
                net = design.pin_net(name, "scan_out[%d]" % port)
                chain.length += inner.length
                chain.inversions += inner.inversions
            chain.elements.append(element)
        if net is None and not chain.complete:
            chain.faults.append("has an open output after %s" % (chain.elements[-1]["name"] if chain.elements else
                                                                    "its input"))
        return chain


# Trace every chain of a design
def trace_design(design, blocks):
    tracer = Tracer(design, blocks)
    count = len([port for port in design.ports if port.startswith("scan_in[")])
    return [tracer.trace(index) for index in range(count)], tracer


# Tell whether two placed blocks share an edge
def abutting(design, library, first, second):
    boxes = []
    for name in (first, second):
        if name not in design.places:
            return False
        x, y, orient = design.places[name]
        width, height = library.sizes.get(design.master(name), (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    (ax0, ay0, ax1, ay1), (bx0, by0, bx1, by1) = boxes
    touch_x = abs(ax1 - bx0) < 0.01 or abs(bx1 - ax0) < 0.01
    touch_y = abs(ay1 - by0) < 0.01 or abs(by1 - ay0) < 0.01
    overlap_x = min(ax1, bx1) - max(ax0, bx0) > 0
    overlap_y = min(ay1, by1) - max(ay0, by0) > 0
    return (touch_x and overlap_y) or (touch_y and overlap_x)


# Check the chains against the targets
def check(design, chains, library, block_names, limits):
    faults = []
    results = []

    # Check that chains are whole and hold every flop
    for chain in chains:
        for fault in chain.faults:
            faults.append("chain %d %s" % (chain.index, fault))
    on_chain = set()
    for chain in chains:
        for element in chain.elements:
            if element["kind"] == "flop":
                on_chain.add(element["name"])
    flops = [name for name, (master, _) in design.insts.items()
             if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)]
    spares = [name for name in flops if SPARE_FLOP.search(name)]
    chained_spares = [name for name in spares if name in on_chain]
    for name in chained_spares:
        faults.append("spare flop %s is on a chain" % name)
    results.append(("spare flops on a chain", "none", "%d of %d" % (len(chained_spares), len(spares)),
                    not chained_spares))
    loose = [name for name in flops if name not in on_chain and not SPARE_FLOP.search(name)]
    for name in loose[:10]:
        faults.append("flop %s is on no chain" % name)
    if len(loose) > 10:
        faults.append("%d more flops are on no chain" % (len(loose) - 10))
    results.append(("flops on no chain", "none", str(len(loose)), not loose))

    # Check length and balance
    lengths = [chain.length for chain in chains]
    longest, shortest = max(lengths), min(lengths)
    results.append(("longest chain", "at most {:,} flops".format(limits.max_length), "{:,}".format(longest),
                    longest <= limits.max_length))
    if longest > limits.max_length:
        faults.append("the longest chain has %d flops, above %d" % (longest, limits.max_length))
    spread = (longest - shortest) / shortest if shortest else float("inf")
    results.append(("balance", "longest within {:.0%} of the shortest".format(limits.balance),
                    "{:,} to {:,} ({:.1%})".format(shortest, longest, spread), spread <= limits.balance))
    if spread > limits.balance:
        faults.append("the chains range from %d to %d flops, %.1f%% apart" % (shortest, longest, 100 * spread))

    # Check that synchronizer stages follow one another with nothing between
    position = {}
    for chain in chains:
        for index, element in enumerate(chain.elements):
            position[element["name"]] = (chain, index)
    groups = [group for group in synchronizers(design) if len(group) > 1]
    kept = 0
    for group in groups:
        good = True
        for stage, following in zip(group, group[1:]):
            if stage not in position:
                good = False
                continue
            chain, index = position[stage]
            after = chain.elements[index + 1] if index + 1 < len(chain.elements) else None
            if after is None or after["name"] != following:
                what = "the chain's end" if after is None else "%s %s" % (after["kind"], after["name"])
                faults.append("synchronizer stage %s is followed by %s, not by %s" % (stage, what, following))
                good = False
        kept += good
    results.append(("synchronizer stages", "consecutive, nothing after any stage but the last",
                    "%d of %d" % (kept, len(groups)), kept == len(groups)))

    # Check that no reset from inside the design reaches a scanned flop in test mode
    held = [flop for flop in async_flops(design) if reset_source(design, flop)[0] in ("inside", "open")]
    for flop in held:
        faults.append("flop %s is reset from inside the design while shifting" % flop)
    results.append(("internal resets", "released while test_mode is high", "%d flops reset from inside"
                    % len(held), not held))

    # Check for a lockup latch at each change of clock tree, clocked by the launching side. The step
    # from a chain's end to its scan output port needs none: the port is timed against its budget.
    needed = missing = 0
    for chain in chains:
        previous = None
        latches = []
        for element in chain.elements:
            if element["kind"] == "latch":
                latches.append(element)
                continue
            if previous is not None:
                source = (previous["region"], previous["clock"])
                target = (element["region"], element["clock"])
                if source != target:
                    needed += 1
                    if not latches:
                        missing += 1
                        faults.append("chain %d steps from %s to %s without a lockup latch"
                                      % (chain.index, previous["name"], element["name"]))
                    elif latches[0]["clock"] != previous["clock"]:
                        missing += 1
                        faults.append("lockup latch %s is not clocked by the tree of %s"
                                      % (latches[0]["name"], previous["name"]))
            previous = element
            latches = []
    latch_count = sum(1 for chain in chains for element in chain.elements if element["kind"] == "latch")
    results.append(("lockup latches", "one at each step between clock trees",
                    "%d latches, %d steps between trees" % (latch_count, needed), missing == 0))

    # Check steps between partitions: spine to slice and back, or between abutting slices
    if block_names:
        wrong = 0
        for chain in chains:
            regions = [element["region"] for element in chain.elements if element["kind"] != "latch"]
            for first, second in zip(regions, regions[1:]):
                if first and second and first != second and not abutting(design, library, first, second):
                    wrong += 1
                    faults.append("chain %d steps from %s to %s, which do not abut" % (chain.index, first, second))
        results.append(("steps between partitions", "spine to slice, slice to spine, or abutting slices",
                        "%d steps elsewhere" % wrong, wrong == 0))

        # Check that chain c runs through block c / k, chain c mod k
        routed = 0
        for chain in chains:
            passes = [(element["region"], element["port"]) for element in chain.elements if element["kind"] == "block"]
            expected = (block_names[chain.index // limits.block_chains], chain.index % limits.block_chains)
            if passes == [expected]:
                routed += 1
            else:
                faults.append("chain %d passes through %s, not %s chain %d" % (
                    chain.index, ", ".join("%s chain %d" % item for item in passes) or "no block", *expected))
        results.append(("slice order", "chain c through slice c / %d, chain c mod %d"
                        % (limits.block_chains, limits.block_chains),
                        "%d of %d" % (routed, len(chains)), routed == len(chains)))
    return results, faults


# Write the document
def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return lines + [""]


def literal(name):
    return "``%s``" % name


def describe(element):
    if element is None:
        return "none"
    if element["kind"] == "block":
        return "%s chain %d" % (literal(element["name"]), element["port"])
    return literal(element["name"])


def describe_clock(design, net):
    if net in design.ports:
        return literal(net)
    driver = design.driver_inst(net)
    return "%s (from %s)" % (literal(net), literal(driver)) if driver else literal(net)


def count(number):
    return "{:,}".format(number)


def write_document(path, command, design, chains, tracer, results, block_names, faults):
    lines = ["Scan chain map", "==============", "",
             ".. Generated from the stitched design; do not edit.", ""]
    total = sum(chain.length for chain in chains)
    if block_names:
        own = sum(1 for chain in chains for element in chain.elements if element["kind"] == "flop")
        lines += ["``%s`` has %d scan chains, which hold %s flops. %s are its own, in one segment for each chain, "
                  "and the rest are in its %d slices. Chain *c* enters at ``scan_in[c]``, runs through its own "
                  "segment and then through one chain of a slice, and leaves at ``scan_out[c]``, so it ends at "
                  "the last flop of that slice chain." % (design.name, len(chains), count(total), count(own),
                                                          len(block_names)), ""]
    else:
        lines += ["``%s`` has %d scan chains, which hold %s flops." % (design.name, len(chains), count(total)), ""]
    lines += ["You shift with ``test_mode`` and ``scan_en`` high and ``clk`` running. A chain gives its bits "
              "after as many cycles as it holds flops, and inverted when that number is odd, because every scan "
              "flop of the kit drives only QN.", ""]

    lines += ["Chains", "------", ""]
    if block_names:
        rows = []
        for chain in chains:
            own = [element for element in chain.elements if element["kind"] == "flop"]
            blocks = [element for element in chain.elements if element["kind"] == "block"]
            latches = [element for element in chain.elements if element["kind"] == "latch"]
            rows.append([chain.index, count(chain.length), len(own), describe(own[0] if own else None),
                         ", ".join(describe(element) for element in blocks) or "none",
                         count(sum(element["inner"].length for element in blocks)), len(latches),
                         "yes" if chain.inversions % 2 else "no"])
        lines += table(["chain", "flops", "top flops", "first flop", "slice chain", "slice flops",
                        "lockup latches", "inverted"], rows)
    else:
        rows = []
        for chain in chains:
            flops = [element for element in chain.elements if element["kind"] != "latch"]
            rows.append([chain.index, count(chain.length), describe(flops[0] if flops else None),
                         describe(flops[-1] if flops else None), "yes" if chain.inversions % 2 else "no"])
        lines += table(["chain", "flops", "first flop", "last flop", "inverted"], rows)

    masters = sorted({master for master, _ in tracer.block_chains})
    for master in masters:
        inner = [chain for (name, _), chain in sorted(tracer.block_chains.items()) if name == master]
        title = "Chains of ``%s``" % master
        lines += [title, "-" * len(title), "",
                  "Every copy of ``%s`` has the same chains, stitched in its own layout." % master, ""]
        rows = []
        for chain in inner:
            rows.append([chain.index, count(chain.length), describe(chain.elements[0] if chain.elements else None),
                         describe(chain.elements[-1] if chain.elements else None),
                         "yes" if chain.inversions % 2 else "no"])
        lines += table(["chain", "flops", "first flop", "last flop", "inverted"], rows)

    latches = []
    for chain in chains:
        previous = literal("scan_in[%d]" % chain.index)
        for index, element in enumerate(chain.elements):
            if element["kind"] != "latch":
                previous = describe(element)
                continue
            following = chain.elements[index + 1] if index + 1 < len(chain.elements) else None
            before = describe(following) if following else literal(getattr(chain, "end_port", "?"))
            latches.append([chain.index, literal(element["name"]), previous, before,
                            describe_clock(design, element["clock"])])
    if latches:
        lines += ["Lockup latches", "--------------", "",
                  "Each latch is transparent while its clock is low and takes the clock of the flop ahead of it. "
                  "It holds that flop's bit through the high phase, so a flop on a later clock tree cannot take "
                  "the next bit early.", ""]
        lines += table(["chain", "latch", "after", "before", "clock"], latches)

    groups = [group for group in synchronizers(design) if len(group) > 1]
    if groups:
        lines += ["Synchronizers", "-------------", "",
                  "No scan flop of the kit has an asynchronous reset, so each synchronizer stage keeps its flop "
                  "and gets a scan mux ahead of its D input. The stages of a synchronizer are stitched one after "
                  "the other, with no latch or chain end between them. Where a synchronizer's reset comes from "
                  "inside the design (the output of another synchronizer), an OR with ``test_mode`` releases it, "
                  "so that shifting never resets a flop in the middle of a chain. You hold ``rst_n`` and "
                  "``reg_rst_n`` high while shifting.", ""]
        position = {}
        for chain in chains:
            for index, element in enumerate(chain.elements):
                position[element["name"]] = chain.index
        rows = []
        for group in groups:
            kind, net = reset_source(design, group[0])
            reset = {"port": "from %s" % literal(net), "tied": "tied off",
                     "released": "from inside, released by ``test_mode``"}.get(kind, "from inside")
            rows.append([", ".join(literal(stage) for stage in group),
                         "chain %d" % position[group[0]] if group[0] in position else "none", reset])
        lines += table(["stages", "chain", "reset"], rows)

    lines += ["Checks", "------", ""]
    lines += table(["check", "target", "result", "met"],
                   [[name, target, result, "yes" if met else "**no**"] for name, target, result, met in results])
    if faults:
        lines += ["Faults", "------", ""] + ["- %s" % fault for fault in faults] + [""]
    lines += ["This page is generated from the stitched layouts by ``%s``. After a change to the stitching you "
              "run it again rather than editing the page." % command, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Give a file argument, or the file of a NAME=FILE argument, relative to the project
def relative_argument(arg):
    name, _, value = arg.rpartition("=")
    if os.path.exists(value):
        value = os.path.relpath(value, REPO)
    return "%s=%s" % (name, value) if name else value


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched design and check them.")
    parser.add_argument("design", help="stitched netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="module to trace in a netlist with several")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="stitched netlist or DEF of a hardened block")
    parser.add_argument("--lef", action="append", default=None, help="LEF for pin directions and sizes")
    parser.add_argument("--out", help="document to write (doc/chain_map.rst)")
    parser.add_argument("--max-length", type=int, default=2400)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--block-chains", type=int, default=3)
    args = parser.parse_args()

    library = Library()
    for lef in args.lef if args.lef is not None else [os.path.join(FLOW_HOME, path) for path in DEFAULT_LEFS]:
        library.read_lef(lef)

    # Read the blocks first, for their ports and pin order
    blocks = {}
    module_ranges = {}
    for entry in args.block:
        master, _, path = entry.partition("=")
        print("Reading block %s from %s" % (master, path), flush=True)
        block = read_design(path, library, module_ranges, master)
        library.add_design(block)
        module_ranges[master] = block.ranges
        blocks[master] = block
    print("Reading %s" % args.design, flush=True)
    design = read_design(args.design, library, module_ranges, args.top)

    print("Tracing the chains of %s" % design.name, flush=True)
    chains, tracer = trace_design(design, blocks)
    if not chains:
        print("FAIL: %s has no scan_in ports" % design.name)
        return 1
    for chain in chains:
        print("  chain %d: %d flops, %s" % (chain.index, chain.length,
                                            "complete" if chain.complete else "broken"), flush=True)
    block_names = sorted((name for name, (master, _) in design.insts.items() if master in blocks),
                         key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    results, faults = check(design, chains, library, block_names, args)

    # Check each block's own chains too
    for master in sorted(blocks):
        inner = [chain for (name, _), chain in sorted(tracer.block_chains.items()) if name == master]
        inner_results, inner_faults = check(blocks[master], inner, library, [], args)
        results += [("%s %s" % (master, name), target, result, met)
                    for name, target, result, met in inner_results if name != "lockup latches"]
        faults += ["%s: %s" % (master, fault) for fault in inner_faults]

    if args.out:
        command = " ".join([COMMAND] + [relative_argument(arg) for arg in sys.argv[1:]])
        write_document(args.out, command, design, chains, tracer, results, block_names, faults)
        print("Wrote %s" % args.out)
    for name, target, result, met in results:
        print("  %-26s %-8s %s" % (name, "ok" if met else "FAIL", result))
    for fault in faults:
        print("FAIL: %s" % fault)
    print("%d passed, %d failed" % (sum(1 for result in results if result[3]),
                                    sum(1 for result in results if not result[3])))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
