#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "scripts"))

import chain_map  # noqa: E402

CELL_MODELS = "platforms/asap7/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
THRESHOLDS = ["L", "SL", "R"]
PERIOD_NS = 5.0


# Write the kit's cell models once for each threshold the netlists use, under their names
def write_cell_models(folder):
    source = os.path.join(chain_map.FLOW_HOME, CELL_MODELS)
    text = ""
    for name in MODEL_FILES:
        with open(os.path.join(source, name)) as handle:
            text += handle.read() + "\n"
    paths = []
    for threshold in THRESHOLDS:
        path = os.path.join(folder, "cells_%s.v" % threshold)
        with open(path, "w") as handle:
            handle.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + threshold, text))
        paths.append(path)
    return paths


# List the modules that the sources define
def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+\\?([\w$]+)", handle.read(), flags=re.M))
    return names


# Write empty modules for cells that have no model and no connections, such as tap cells
def write_stubs(folder, designs, known):
    missing = set()
    for design in designs:
        for master, pins in design.insts.values():
            if master not in known and master not in missing:
                if any(net is not None for net in pins.values()):
                    raise SystemExit("FAIL: no model for %s" % master)
                missing.add(master)
    path = os.path.join(folder, "stubs.v")
    with open(path, "w") as handle:
        for master in sorted(missing):
            handle.write("module %s;\nendmodule\n" % master)
    return path


# Declare the bench's signals: inputs low, or high for the resets and test enables
def port_declarations(design, high, clock):
    lines = []
    connections = []
    names = []
    for port in design.ports:
        name = port.split("[")[0]
        if name not in names:
            names.append(name)
    for name in names:
        span = design.ranges.get(name)
        width = abs(span[0] - span[1]) + 1 if span else 1
        vector = "[%d:0] " % (width - 1) if span else ""
        direction = design.ports[name if not span else "%s[%d]" % (name, span[1])]
        if name in ("scan_in", "scan_out"):
            pass
        elif name == clock:
            lines.append("  logic %s = 1'b0;" % name)
        elif direction == "INPUT":
            lines.append("  logic %s%s = %s;" % (vector, name, "'1" if name in high else "'0"))
        else:
            lines.append("  wire %s%s;" % (vector, name))
        connections.append("    .%s(%s)" % (name, name))
    return lines, connections


# Write the bench, which compares each output with the pattern one chain length later
def write_bench(path, design, chains, cycles, high, clock):
    count = len(chains)
    lines, connections = port_declarations(design, high, clock)
    lengths = ", ".join(str(chain.length) for chain in chains)
    text = """// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam logic [CHAINS-1:0] INVERTED = %(count)d'b%(inverted)s;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
%(ports)s

  logic [CHAINS-1:0] pattern [CYCLES];
  int misses [CHAINS];
  int compared [CHAINS];
  int trace;

  %(top)s u_dut (
%(connections)s
  );

  always #%(half)s %(clock)s = ~%(clock)s;

  // Shift the pattern in, one bit a cycle; sample each output in the low phase
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("observed.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge %(clock)s);
      #1;
      $fdisplay(trace, "%%b", scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            if (misses[chain] == 0)
              $display("chain %%0d: first miss at cycle %%0d, read %%b", chain, cycle, scan_out[chain]);
            misses[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
      if (cycle %% 500 == 0)
        $display("shift cycle %%0d of %%0d", cycle, CYCLES);
    end
    $fclose(trace);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %%0d: %%0d bits compared, %%0d missed", chain, compared[chain], misses[chain]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (misses[chain] != 0 || compared[chain] == 0)
        $error("chain %%0d does not shift", chain);
    $finish;
  end
endmodule
""" % {"count": count, "cycles": cycles, "lengths": lengths, "ports": "\n".join(lines), "top": design.name,
       "connections": ",\n".join(connections),
       "inverted": "".join(str(chain.inversions % 2) for chain in reversed(chains)),
       "half": PERIOD_NS / 2, "clock": clock}
    with open(path, "w") as handle:
        handle.write(text)


# Find each chain's length and polarity from what came out, independently of the trace
def measure(observed, pattern, chain, longest):
    column = [row[-1 - chain] for row in observed]
    sent = [row[-1 - chain] for row in pattern]
    for delay in range(1, longest + 2):
        window = len(column) - delay
        if window < 16:
            break
        for inverted in (0, 1):
            if all(column[delay + index] == str(int(sent[index]) ^ inverted) for index in range(window)):
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="stitched netlist of the design")
    parser.add_argument("--top", help="module to simulate")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="stitched netlist of a hardened block")
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob(os.path.join(REPO, "macros", "*.v"))))
    parser.add_argument("--out", default=os.path.join(REPO, "build", "scan", "shift"))
    parser.add_argument("--simulator", default=os.path.join(REPO, "tools", "scan_sim.sh"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--high", default="rst_n,reg_rst_n,test_mode,scan_en",
                        help="inputs held high while shifting")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # Trace the chains for the lengths and polarities to expect
    library = chain_map.Library()
    for path in chain_map.DEFAULT_LEFS:
        library.read_lef(os.path.join(chain_map.FLOW_HOME, path))
    blocks = {}
    module_ranges = {}
    block_files = []
    for entry in args.block:
        master, _, path = entry.partition("=")
        block = chain_map.read_design(path, library, module_ranges, master)
        library.add_design(block)
        module_ranges[master] = block.ranges
        blocks[master] = block
        block_files.append(os.path.abspath(path))
    design = chain_map.read_design(args.netlist, library, module_ranges, args.top)
    chains, _ = chain_map.trace_design(design, blocks)
    if not chains:
        print("FAIL: %s has no scan chains" % design.name)
        return 1
    for chain in chains:
        print("Chain %d: %d flops traced, output %s" % (chain.index, chain.length,
                                                        "inverted" if chain.inversions % 2 else "true"))
    longest = max(chain.length for chain in chains)
    cycles = 2 * longest + 16

    # Write the pattern, the cell models and the bench
    generator = random.Random(args.seed)
    pattern = ["".join(str(generator.randint(0, 1)) for _ in chains) for _ in range(cycles)]
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        handle.write("\n".join(pattern) + "\n")
    models = write_cell_models(args.out)
    sources = models + args.macros + block_files + [os.path.abspath(args.netlist)]
    stubs = write_stubs(args.out, [design] + list(blocks.values()), defined_modules(sources))
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, design, chains, cycles, set(args.high.split(",")), args.clock)
    filelist = os.path.join(args.out, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join([stubs] + sources + [bench]) + "\n")

    # Run the simulator
    observed_path = os.path.join(args.out, "observed.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    print("Shifting %d cycles through %d chains of %s" % (cycles, len(chains), design.name), flush=True)
    log_path = os.path.join(args.out, "shift.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen([args.simulator, "netlist", args.out, "scan_shift_tb", filelist],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("shift cycle", "chain ")) or "rror" in line:
                print("  " + line.rstrip(), flush=True)
        status = process.wait()

    # Measure each chain from its output and compare with the trace
    failed = 0
    observed = open(observed_path).read().split() if os.path.exists(observed_path) else []
    if len(observed) != cycles:
        print("FAIL: the simulation wrote %d of %d cycles (status %d, see %s)" % (len(observed), cycles, status,
                                                                                 log_path))
        return 1
    for chain in chains:
        length, inverted = measure(observed, pattern, chain.index, longest)
        expected = chain.inversions % 2
        if length == chain.length and inverted == expected:
            print("Chain %d: shifts through %d flops, output %s" % (chain.index, length,
                                                                    "inverted" if inverted else "true"))
        else:
            failed += 1
            found = "no delay matches" if length is None else "%d flops, %s" % (
                length, "inverted" if inverted else "true")
            print("FAIL: chain %d: expected %d flops, %s; measured %s" % (
                chain.index, chain.length, "inverted" if expected else "true", found))
    if status != 0 and not failed:
        print("FAIL: the simulator ended with status %d" % status)
        failed = len(chains)
    print("%d passed, %d failed" % (len(chains) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
