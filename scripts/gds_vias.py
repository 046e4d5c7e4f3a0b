#!/usr/bin/env python3
"""Vias of a streamed GDS against its DEF."""

import argparse
import collections
import sys

import klayout.db as db

from def_nets import Def, via_places


def def_vias(path):
    counts = collections.Counter()
    layout = Def(path)
    for section in ("NETS", "SPECIALNETS"):
        for lines in layout.nets(section).values():
            for via, count in via_places(lines):
                counts[via] += count
    return counts


def gds_vias(path):
    """Count the via cells placed in the top cell, which the stream step names VIA_<via>."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            counts[name[4:]] += instance.size() if instance.is_regular_array() else 1
    return top.name, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    expected = def_vias(args.def_file)
    top, found = gds_vias(args.gds)
    print(f"GDS vias: {args.gds} (top cell {top}) against {args.def_file}")
    print(f"  {'via':40} {'DEF':>8} {'GDS':>8}")
    faults = 0
    for name in sorted(set(expected) | set(found)):
        mark = "" if expected[name] == found[name] else "  differs"
        faults += bool(mark)
        print(f"  {name:40} {expected[name]:8} {found[name]:8}{mark}")
    if not expected:
        print("GDS vias: FAIL, the DEF places no via")
        return 1
    if faults:
        print(f"GDS vias: FAIL, {faults} vias differ in count")
        return 1
    print(f"GDS vias: PASS, {sum(found.values())} vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
