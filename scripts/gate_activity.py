#!/usr/bin/env python3
# Clock gate activity

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "scripts"))

import chain_map  # noqa: E402

GATE_CELL = re.compile(r"^ICG")
FLOP_CELL = re.compile(r"^(DFF|SDF)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
KIT_CELL = re.compile(r"_ASAP7_75t_")
HIERARCHY = r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*"
FLOP_NAME = re.compile(r"^(?P<path>%s)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$" % HIERARCHY)
GATE_NAME = re.compile(r"^(?P<path>%s)\.u_cell$" % HIERARCHY)
MONITOR = "crb_gate_monitor"
PROBE = "crb_gate_probe"

# Compare the registers 0.1 ns after the edge. They have taken it by then, and the bench drives its
# inputs and resets only on the falling edge.
SETTLE_NS = 0.1

PROBED_DIMENSIONS = 8
FIRST_CYCLES = 3
MISS_LINES = 12
MESSAGE_LINES = 20


class Gate:
    def __init__(self, level, path):
        self.level = level
        self.path = path
        self.registers = []
        self.bits = []
        self.terms = []
        self.parent = None
        self.others = []
        self.errors = []


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Follow a gated clock through buffers to every register, gate, macro and port that it reaches
def gate_sinks(design, gate, cell, gates_by_cell):
    net = design.pin_net(cell, "GCLK")
    if net is None:
        gate.errors.append("%s drives no net" % cell)
        return
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.output_ports.get(net, []):
            gate.others.append("port %s" % port)
        for inst, pin in design.loads.get(net, []):
            master = design.master(inst)
            if BUFFER_CELL.match(master) and pin == "A":
                pending.append(design.pin_net(inst, "Y"))
            elif FLOP_CELL.match(master) and pin == "CLK":
                gate.registers.append(inst)
            elif GATE_CELL.match(master) and pin == "CLK" and inst in gates_by_cell:
                gates_by_cell[inst].parent = gate
            elif not KIT_CELL.search(master):
                gate.others.append("%s (%s) pin %s" % (inst, master, pin))
            else:
                gate.errors.append("the gated clock reaches %s (%s) pin %s" % (inst, master, pin))


# Read one level's gates and the registers behind each
def read_gates(design, level):
    gates = []
    gates_by_cell = {}
    errors = []
    for name in sorted(design.insts, key=natural):
        if not GATE_CELL.match(design.master(name)):
            continue
        match = GATE_NAME.match(name)
        if not match:
            errors.append("%s: gate cell %s is not the cell of a clock gate instance" % (level, name))
            continue
        gate = Gate(level, match.group("path"))
        gates.append(gate)
        gates_by_cell[name] = gate
    for name, gate in gates_by_cell.items():
        gate_sinks(design, gate, name, gates_by_cell)
        for message in gate.errors:
            errors.append("%s: %s: %s" % (level, gate.path, message))
        if not gate.registers and not gate.others:
            errors.append("%s: %s clocks nothing" % (level, gate.path))
    return gates, errors


# Split a register's name into its RTL signal and the indices of its bit
def rtl_bit(name):
    match = FLOP_NAME.match(name)
    if not match:
        return None
    signal = re.match(r"^(.*?)((\[\d+\])*)$", match.group("path"))
    return signal.group(1), tuple(int(index) for index in re.findall(r"\[(\d+)\]", signal.group(2)))


def bit_text(signal, indices):
    return signal + "".join("[%d]" % index for index in indices)


# Write a signal's bits as ranges, such as [15:8,3]
def bit_ranges(bits):
    bits = sorted(bits)
    if bits == [()]:
        return ""
    if any(len(indices) != 1 for indices in bits):
        texts = [bit_text("", indices) for indices in bits]
        return " " + " ".join(texts[:8]) + (" ..." if len(texts) > 8 else "")
    runs = []
    for (index,) in bits:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return "[%s]" % ",".join("%d:%d" % (high, low) if high != low else "%d" % low for low, high in reversed(runs))


# Turn a netlist bit into a select of the RTL signal, from the signal's shape in the simulator. Synthesis
# names a bit of a vector by its index, and flattens packed arrays to one index counted from the right.
def rtl_select(signal, indices, shape):
    bits, dimensions, unpacked, bounds = shape
    if not indices:
        return signal if bits == 1 else None
    if len(indices) > dimensions:
        return None
    if len(indices) < dimensions:
        if len(indices) - 1 < unpacked:
            return None
        offset = indices[-1]
        flat = []
        for left, right in reversed(bounds[len(indices) - 1:dimensions]):
            size = abs(left - right) + 1
            flat.insert(0, right + offset % size if left >= right else right - offset % size)
            offset //= size
        if offset:
            return None
        indices = indices[:-1] + tuple(flat)
    for index, (left, right) in zip(indices, bounds):
        if not min(left, right) <= index <= max(left, right):
            return None
    return bit_text(signal, indices)


# Write the probe: the shape of each signal behind a gate, and each gate's enable, in the first instance
def write_probe(path, bench, signals, gate_paths):
    lines = ["// Clock gate signal probe, generated by scripts/gate_activity.py; do not edit", "",
             "`timescale 1ns/1ps", "", "module %s;" % PROBE, "  %s bench ();" % bench, "", "  initial begin"]
    for number, reference in enumerate(signals):
        queries = ", ".join("$left(%s, %d), $right(%s, %d)" % (reference, axis, reference, axis)
                            for axis in range(1, PROBED_DIMENSIONS + 1))
        lines.append('    $display("SHAPE %d %%0d %%0d %%0d%s", $bits(%s), $dimensions(%s), '
                     '$unpacked_dimensions(%s), %s);'
                     % (number, " %0d" * 2 * PROBED_DIMENSIONS, reference, reference, reference, queries))
    for reference in gate_paths:
        lines.append('    $display("ENABLE %%0d %%0d", $bits(%s.enable), $bits(%s.test_enable));'
                     % (reference, reference))
    lines += ['    $display("PROBE DONE");', "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Write the monitor: the bench, then each gate's enable and registers, sampled at each edge of its clock
def write_monitor(path, bench, instances, netlists):
    lines = ["// Clock gate monitor, generated by scripts/gate_activity.py from %s; do not edit" % ", ".join(netlists),
             "", "`timescale 1ns/1ps", "", "module %s;" % MONITOR, "  %s bench ();" % bench, "",
             "  localparam real SETTLE_NS = %.3f;" % SETTLE_NS, ""]
    for index, (scope, gate) in enumerate(instances):
        gate_path = "%s.%s" % (scope, gate.path)
        lines.append("  // %s" % gate.name)
        lines.append("  wire open_%d = %s.enable | %s.test_enable;" % (index, gate_path, gate_path))

        # Give a gate that clocks only macros one constant bit, so that its vectors keep a width
        terms = ["%s.%s" % (scope, term) for term in reversed(gate.terms)] or ["1'b0"]
        width = len(terms)
        lines.append("  wire [%d:0] registers_%d = {" % (width - 1, index))
        for position in range(0, width, 4):
            lines.append("    " + ", ".join(terms[position:position + 4]) + ("," if position + 4 < width else ""))
        lines.append("  };")
        lines.append("  int unsigned cycles_%d, enabled_%d, unknown_%d;" % (index, index, index))
        lines.append("  int unsigned misses_%d [%d];" % (index, width))
        lines.append("  int unsigned first_%d [%d][%d];" % (index, width, FIRST_CYCLES))
        lines.append("  logic previous_%d = 1'b0;" % index)
        lines.append("")

        # Sample before the edge, and again once the registers have taken it
        lines.append("  always @(posedge %s.clk) begin : watch_%d" % (gate_path, index))
        lines.append("    logic own, latched;")
        lines.append("    logic [%d:0] sampled;" % (width - 1))
        lines.append("    own = open_%d;" % index)
        if gate.bad:
            lines.append("    latched = previous_%d;" % index)
            lines.append("    previous_%d = own;" % index)
        else:
            lines.append("    latched = own;")
        if gate.parent_index is not None:
            lines.append("    latched = latched & open_%d;" % gate.parent_index)
        lines.append("    sampled = registers_%d;" % index)
        lines.append("    #(SETTLE_NS);")
        lines.append("    if (own === 1'b1) enabled_%d++;" % index)
        lines.append("    else if (own !== 1'b0) unknown_%d++;" % index)
        lines.append("    if (latched === 1'b0 && registers_%d !== sampled)" % index)
        lines.append("      for (int bit_index = 0; bit_index < %d; bit_index++)" % width)
        lines.append("        if (registers_%d[bit_index] !== sampled[bit_index]) begin" % index)
        lines.append("          if (misses_%d[bit_index] < %d) first_%d[bit_index][misses_%d[bit_index]] = cycles_%d;"
                     % (index, FIRST_CYCLES, index, index, index))
        lines.append("          misses_%d[bit_index]++;" % index)
        lines.append("        end")
        lines.append("    cycles_%d++;" % index)
        lines.append("  end")
        lines.append("")

    # Print the counts at the end of the run
    lines.append("  final begin")
    for index, (scope, gate) in enumerate(instances):
        lines.append('    $display("GATE %d %%0d %%0d %%0d", cycles_%d, enabled_%d, unknown_%d);'
                     % (index, index, index, index))
        lines.append("    for (int bit_index = 0; bit_index < %d; bit_index++)" % max(len(gate.terms), 1))
        lines.append("      if (misses_%d[bit_index] != 0)" % index)
        lines.append('        $display("MISS %d %%0d %%0d %%0d %%0d %%0d", bit_index, misses_%d[bit_index], '
                     'first_%d[bit_index][0], first_%d[bit_index][1], first_%d[bit_index][2]);'
                     % (index, index, index, index, index))
    lines += ['    $display("MONITOR DONE");', "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# List the sources: macros, the RTL (from a copy where asked), the bench and one more top
def file_list(path, design_file, rtl_dir, macros, top_file):
    with open(design_file) as handle:
        design = json.load(handle)
    entries = [os.path.abspath(macro) for macro in macros]
    for name in design["files"]:
        source = os.path.join(REPO, name)
        if rtl_dir and name.startswith("rtl/"):
            source = os.path.join(rtl_dir, os.path.basename(name))
        entries.append(source)
    bench = design["bench"]
    entries += ["+incdir+%s" % os.path.join(REPO, folder) for folder in bench.get("inc", [])]
    entries += [os.path.join(REPO, name) for name in bench["files"]]
    entries.append(top_file)
    with open(path, "w") as handle:
        handle.write("\n".join(entries) + "\n")
    return bench["top"]


# Copy the RTL and apply a patch to the copy
def patched_rtl(patch, rtl_dir, work):
    folder = os.path.join(work, "patched")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl_dir, os.path.join(folder, "rtl"))
    result = subprocess.run(["patch", "-p1", "-d", folder, "-i", os.path.abspath(patch)], capture_output=True,
                            text=True)
    print("  " + result.stdout.strip().replace("\n", "\n  "))
    if result.returncode != 0:
        raise SystemExit("FAIL: %s does not apply to the RTL: %s" % (patch, result.stderr.strip()))
    return os.path.join(folder, "rtl")


# Run the simulator hook from the project root, keep its log and show the bench's verdict and errors
def simulate(simulator, work, top, sources, plusargs, log_path, take_line):
    shown_lines = 0
    os.makedirs(work, exist_ok=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen([simulator, work, top, sources] + plusargs, cwd=REPO, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            take_line(line.split())
            if re.search(r"^test |BENCH|rror", line):
                shown_lines += 1
                if shown_lines <= MESSAGE_LINES:
                    print("  " + line.rstrip(), flush=True)
                elif shown_lines == MESSAGE_LINES + 1:
                    print("  (further messages are in %s)" % log_path, flush=True)
        return process.wait()


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, REPO) if path.startswith(REPO + os.sep) else path


def share(enabled, cycles):
    return "%.1f%%" % (100.0 * enabled / cycles) if cycles else "-"


# Write the tables: each gate with its registers, enabled share and misses, then each slice's shares
def write_table(path, rows, slice_names, command):
    def simple_table(headers, body):
        widths = [max(len(str(row[column])) for row in [headers] + body) for column in range(len(headers))]
        rule = "  ".join("=" * width for width in widths)
        text = [rule, "  ".join(str(headers[column]).ljust(widths[column]) for column in range(len(headers))).rstrip(),
                rule]
        text += ["  ".join(str(row[column]).ljust(widths[column]) for column in range(len(headers))).rstrip()
                 for row in body]
        text.append(rule)
        return text

    lines = ["Clock gate activity", "===================", "",
             "Each gate's enable was sampled at every rising edge of its clock in the run below, with every gate "
             "held open. The enabled share counts the cycles in which the enable or the test enable was high. A "
             "miss is a register behind the gate that changed at an edge whose enable was low. A gate's registers "
             "are counted in one instance of its level, and the last row counts every instance.", "",
             "::", "", "  " + command, ""]
    lines += simple_table(["gate", "level", "registers", "enabled, slice 0", "enabled, mean", "misses"],
                          [row[:6] for row in rows])
    if slice_names:
        lines += ["", "Enabled share in each slice", "---------------------------", ""]
        lines += simple_table(["gate"] + slice_names, [[row[0]] + row[6] for row in rows if row[6]])
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Measure each clock gate's enabled share in a simulation with "
                                                 "every gate open, and fail where a register behind a gate "
                                                 "changes in a cycle whose enable is low.")
    parser.add_argument("--build", default=os.path.join(REPO, "build"), help="build folder with the netlists")
    parser.add_argument("--top", default="crb_top")
    parser.add_argument("--block", default="crb_slice", help="the block that the top holds several of")
    parser.add_argument("--design", default=os.path.join(REPO, "designs", "crb_top.json"))
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob(os.path.join(REPO, "macros", "*.v"))))
    parser.add_argument("--dut", default="dut", help="the design's instance in the bench")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--rtl-dir", help="simulate this copy of the RTL")
    parser.add_argument("--patch", help="simulate a copy of the RTL with this patch applied")
    parser.add_argument("--bad", metavar="GATE", help="take this gate's enable one cycle late in the monitor")
    parser.add_argument("--simulator", default=os.path.join(REPO, "tools", "gate_sim.sh"))
    parser.add_argument("--work", help="folder of the monitor and the logs (the table's folder if not given)")
    parser.add_argument("--out", required=True, help="the table, in reStructuredText")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    work = os.path.abspath(args.work or os.path.dirname(out))
    os.makedirs(work, exist_ok=True)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    errors = []

    # Read both netlists
    library = chain_map.Library()
    for lef in chain_map.DEFAULT_LEFS:
        library.read_lef(os.path.join(chain_map.FLOW_HOME, lef))
    block_netlist = os.path.join(args.build, args.block, "synth", "synth.v")
    top_netlist = os.path.join(args.build, args.top, "synth", "synth.v")
    for netlist in (block_netlist, top_netlist):
        if not os.path.exists(netlist):
            print("FAIL: %s is missing" % netlist)
            return 1
    print("Reading %s" % block_netlist, flush=True)
    block = chain_map.read_design(block_netlist, library, {}, args.block)
    library.add_design(block)
    print("Reading %s" % top_netlist, flush=True)
    top = chain_map.read_design(top_netlist, library, {args.block: block.ranges}, args.top)
    slice_names = sorted((name for name, (master, pins) in top.insts.items() if master == args.block), key=natural)

    # Find each level's gates and the registers behind them
    gates = []
    for level, design in ((args.block, block), (args.top, top)):
        found, level_errors = read_gates(design, level)
        errors += level_errors
        flops = sum(1 for master, pins in design.insts.values() if FLOP_CELL.match(master))
        gated = sum(len(gate.registers) for gate in found)
        print("%s: %d registers, %d of them behind %d gates" % (level, flops, gated, len(found)), flush=True)
        for gate in found:
            for register in sorted(gate.registers, key=natural):
                bit = rtl_bit(register)
                if bit is None:
                    errors.append("%s: %s: register %s has no RTL name" % (level, gate.path, register))
                else:
                    gate.bits.append(bit)
            for other in gate.others:
                print("  %s also clocks %s, which is not checked" % (gate.path, other))
        gates += found
    if not gates:
        errors.append("no clock gate in either netlist")
    if args.bad and not any(gate.path == args.bad for gate in gates):
        errors.append("--bad names %s, which is no gate" % args.bad)
    if errors:
        for message in errors:
            print("ERROR %s" % message)
        print("FAIL: %d errors in the netlists" % len(errors))
        return 1

    # List the sources, from a patched copy of the RTL where asked
    rtl_dir = args.rtl_dir and os.path.abspath(args.rtl_dir)
    if args.patch:
        print("Applying %s to a copy of the RTL" % args.patch, flush=True)
        rtl_dir = patched_rtl(args.patch, rtl_dir or os.path.join(REPO, "rtl"), work)
    level_scope = {args.block: "bench.%s.%s" % (args.dut, slice_names[0]) if slice_names else None,
                   args.top: "bench.%s" % args.dut}
    if level_scope[args.block] is None and any(gate.level == args.block for gate in gates):
        print("FAIL: the top holds no %s" % args.block)
        return 1

    # Ask the simulator for the shape of every signal behind a gate and for each gate's enable
    signals = sorted(set((gate.level, signal) for gate in gates for signal, indices in gate.bits))
    probe = os.path.join(work, PROBE + ".sv")
    probe_sources = os.path.join(work, "probe_files.f")
    bench = file_list(probe_sources, args.design, rtl_dir, args.macros, probe)
    write_probe(probe, bench, ["%s.%s" % (level_scope[level], signal) for level, signal in signals],
                ["%s.%s" % (level_scope[gate.level], gate.path) for gate in gates])
    print("Reading the shapes of %d signals in the simulator" % len(signals), flush=True)
    shapes = {}
    enables = []
    probe_done = []

    def take_probe(words):
        if words[:1] == ["SHAPE"] and len(words) == 5 + 2 * PROBED_DIMENSIONS:
            numbers = [int(word) if re.match(r"^-?\d+$", word) else 0 for word in words[1:]]
            dimensions = numbers[2]
            bounds = list(zip(numbers[4::2], numbers[5::2]))[:dimensions]
            shapes[signals[numbers[0]]] = (numbers[1], dimensions, numbers[3], bounds)
        elif words[:1] == ["ENABLE"]:
            enables.append(words[1:])
        elif words == ["PROBE", "DONE"]:
            probe_done.append(True)

    probe_log = os.path.join(work, "probe.log")
    simulate(args.simulator, os.path.join(work, "probe"), PROBE, probe_sources, [], probe_log, take_probe)
    if not probe_done or len(shapes) != len(signals) or len(enables) != len(gates):
        print("FAIL: the simulator could not resolve the gates and registers (see %s)" % probe_log)
        return 1
    for gate, widths in zip(gates, enables):
        if widths != ["1", "1"]:
            errors.append("%s.%s: the enable and test enable are %s bits wide" % (gate.level, gate.path, widths))

    # Map each register to a bit of its signal
    for gate in gates:
        unmapped = defaultdict(list)
        for signal, indices in gate.bits:
            term = rtl_select(signal, indices, shapes[(gate.level, signal)])
            gate.terms.append(term)
            if term is None:
                unmapped[signal].append(indices)
        for signal, bits in unmapped.items():
            bits_shown, dimensions, unpacked, bounds = shapes[(gate.level, signal)]
            errors.append("%s: cannot map %s%s to %s, declared %s" % (
                gate.level, signal, bit_ranges(bits), signal,
                "".join("[%d:%d]" % bound for bound in bounds) or "as one bit"))
    if errors:
        for message in errors:
            print("ERROR %s" % message)
        print("FAIL: %d errors in mapping the netlists to the RTL" % len(errors))
        return 1

    # Place each gate in the bench: once in every slice, or once at the top
    instances = []
    for gate in gates:
        gate.bad = gate.path == args.bad
        scopes = ["bench.%s.%s" % (args.dut, name) for name in slice_names] if gate.level == args.block \
            else ["bench.%s" % args.dut]
        for scope in scopes:
            copy = Gate(gate.level, gate.path)
            copy.__dict__.update(gate.__dict__)
            copy.name = scope.split(".", 2)[2] + "." + gate.path if scope.count(".") > 1 else gate.path
            instances.append((scope, copy))
    position = {(scope, gate.path): index for index, (scope, gate) in enumerate(instances)}
    for scope, gate in instances:
        gate.parent_index = position[(scope, gate.parent.path)] if gate.parent else None
    if args.bad:
        print("Taking the enable of %s one cycle late" % args.bad)

    # Write the monitor and run the bench with every gate open
    monitor = os.path.join(work, MONITOR + ".sv")
    sources = os.path.join(work, "files.f")
    file_list(sources, args.design, rtl_dir, args.macros, monitor)
    print("Writing %s for %d gate instances" % (monitor, len(instances)), flush=True)
    write_monitor(monitor, bench, instances, [shown(path) for path in (block_netlist, top_netlist)])
    log_path = os.path.join(work, "simulation.log")
    plusargs = args.plusargs.split()
    print("Simulating %s with every clock gate open (log %s)" % (" ".join(plusargs), log_path), flush=True)
    counts = {}
    misses = defaultdict(list)
    verdict = {"passed": False, "done": False}

    def take_monitor(words):
        if words[:1] == ["GATE"] and len(words) == 5:
            counts[int(words[1])] = [int(word) for word in words[2:]]
        elif words[:1] == ["MISS"] and len(words) == 7:
            misses[int(words[1])].append([int(word) for word in words[2:]])
        elif words == ["BENCH", "PASS"]:
            verdict["passed"] = True
        elif words == ["MONITOR", "DONE"]:
            verdict["done"] = True

    status = simulate(args.simulator, os.path.join(work, "monitor"), MONITOR, sources, plusargs, log_path,
                      take_monitor)
    if not verdict["passed"]:
        errors.append("the bench did not pass (simulator status %d, see %s)" % (status, log_path))
    if not verdict["done"]:
        errors.append("the monitor printed no counts (see %s)" % log_path)
    for index, (scope, gate) in enumerate(instances):
        if verdict["done"] and index not in counts:
            errors.append("no counts for %s" % gate.name)
        elif index in counts and counts[index][0] == 0:
            errors.append("%s never saw its clock" % gate.name)

    # Report the misses of each gate and signal, over the slices
    miss_total = 0
    groups = {}
    for index, entries in sorted(misses.items()):
        scope, gate = instances[index]
        for bit_index, count, *first in entries:
            signal, indices = gate.bits[bit_index]
            key = (gate.level, gate.path, signal)
            if key not in groups:
                groups[key] = {"count": 0, "bits": set(), "scopes": [], "first": [], "where": gate.name}
            group = groups[key]
            if group["where"] == gate.name:
                group["first"] += first[:min(count, FIRST_CYCLES)]
            group["count"] += count
            group["bits"].add(indices)
            if scope not in group["scopes"]:
                group["scopes"].append(scope)
            miss_total += count
    for (level, path, signal), group in list(groups.items())[:MISS_LINES]:
        where = "in %d slices" % len(group["scopes"]) if level == args.block else "at the top"
        print("MISS %s: %s%s, %d times %s, first in cycles %s (%s)" % (
            path, signal, bit_ranges(group["bits"]), group["count"], where,
            ", ".join(str(cycle) for cycle in sorted(set(group["first"]))[:FIRST_CYCLES]), group["where"]))
    if len(groups) > MISS_LINES:
        print("MISS and %d more signals (see %s)" % (len(groups) - MISS_LINES, log_path))
    unknown = [entry[2] for entry in counts.values() if entry[2]]
    if unknown:
        print("%d gate instances had an unknown enable, in up to %d cycles, counted as disabled"
              % (len(unknown), max(unknown)))

    # Tabulate each gate, with slice 0 and the mean of the slices, then every gated register
    rows = []
    weighted = [0.0, 0]
    for gate in gates:
        indices = [index for index, (scope, copy) in enumerate(instances)
                   if copy.path == gate.path and copy.level == gate.level]
        shares = [counts.get(index, [0, 0, 0]) for index in indices]
        gate_misses = sum(entry[1] for index in indices for entry in misses.get(index, []))
        macros = sorted(set(other.split()[0] for other in gate.others))
        registers = str(len(gate.registers)) + (", %d macro" % len(macros) if macros else "")
        mean = sum(enabled / cycles for cycles, enabled, unknown in shares if cycles) / max(len(shares), 1)
        weighted[0] += mean * len(gate.registers) * len(indices)
        weighted[1] += len(gate.registers) * len(indices)
        if gate.level == args.block:
            each = [share(enabled, cycles) for cycles, enabled, unknown in shares]
            rows.append([gate.path, gate.level, registers, each[0], "%.1f%%" % (100 * mean), gate_misses, each])
        else:
            rows.append([gate.path, gate.level, registers, "-", "%.1f%%" % (100 * mean), gate_misses, []])
    rows.append(["every gated register", "both", "%d" % weighted[1], "-",
                 "%.1f%%" % (100 * weighted[0] / max(weighted[1], 1)), miss_total, []])
    if verdict["done"]:
        command = "scripts/gate_activity.py " + " ".join(sys.argv[1:])
        print(write_table(out, rows, slice_names, command), end="")

    for message in errors:
        print("ERROR %s" % message)
    if errors or miss_total:
        print("FAIL: %d misses, %d errors" % (miss_total, len(errors)))
        return 1
    print("PASS: no register behind a gate changed in a cycle whose enable was low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
