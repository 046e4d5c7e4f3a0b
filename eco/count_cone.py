#!/usr/bin/env python3
"""Reseed count cone of a slice netlist"""

import argparse
import gzip
import re
import sys

CONSTANT = re.compile(r"^1'b[01]$")


def read_liberty(paths):
    """Output pins of every cell, and the cells that hold state."""
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = body[:body.index(")")].strip().strip('"')
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body)
            outputs[name] = {pin for pin, attributes in pins
                             if re.search(r"direction\s*:\s*output", attributes)}
            if re.search(r"\b(ff|latch|ff_bank|clock_gating_integrated_cell)\s*[(:]", body):
                sequential.add(name)
    return outputs, sequential


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances of the netlist as name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections)}
        instances[plain(name)] = (cell, pins)
    return instances


def read_cut(path):
    cut = {"count": {}, "run": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "count":
            bit, inverted, output, data = words[1:]
            cut["count"][int(bit)] = (int(inverted), plain(output), plain(data))
        elif words[0] == "run":
            cut["run"].append(plain(words[1]))
        else:
            cut[words[0]] = plain(words[1])
    if sorted(cut["count"]) != list(range(16)) or "hold_enable" not in cut \
            or "increment_enable" not in cut or not cut["run"]:
        sys.exit(f"count_cone: the cut in {path} is incomplete")
    return cut


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("cut")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, sequential = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    cut = read_cut(args.cut)

    # Index the drivers
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = name

    # Leaves of the cone: the count outputs, the two enable polarities and the reset term
    leaves = {}
    for bit, (inverted, output, _) in cut["count"].items():
        leaves[output] = f"~count[{bit}]" if inverted else f"count[{bit}]"
    leaves[cut["hold_enable"]] = "~enable"
    leaves[cut["increment_enable"]] = "enable"
    for net in cut["run"]:
        leaves[net] = "run"

    # Walk back from the D pins to the leaves through combinational cells
    cone = set()
    stack = [data for _, _, data in cut["count"].values()]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in leaves or CONSTANT.match(net):
            continue
        seen.add(net)
        name = driver.get(net)
        if name is None:
            sys.exit(f"count_cone: net {net} has no driving cell inside the cut")
        cell, pins = instances[name]
        if cell in sequential or cell not in outputs:
            sys.exit(f"count_cone: net {net} comes from {cell} {name}, outside the cut")
        cone.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in outputs[cell])

    # Write the cone as a module on the count, enable and run
    names = {}

    def wire(net):
        if CONSTANT.match(net):
            return net
        return names.setdefault(net, f"n{len(names)}")

    lines = []
    for name in sorted(cone):
        cell, pins = instances[name]
        ports = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} c{len(lines)} ({ports});")
    for net, value in leaves.items():
        if net in names:
            lines.append(f"  assign {names[net]} = {value};")
    for bit, (_, _, data) in sorted(cut["count"].items()):
        lines.append(f"  assign next[{bit}] = {wire(data)};")
    with open(args.out, "w") as out:
        out.write("module count_cone (input [15:0] count, input enable, input run, output [15:0] next);\n")
        for net, alias in names.items():
            out.write(f"  wire {alias};  // {net}\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    print(f"count_cone: {len(cone)} cells between the count flops and the cut, written to {args.out}")


if __name__ == "__main__":
    main()
