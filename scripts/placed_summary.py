#!/usr/bin/env python3
"""Summary of the reports written after global placement; fails on a fault."""

import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.32


def main():
    reports = Path(sys.argv[1])
    faults = []

    setup = (reports / "setup.rpt").read_text()
    wns = re.search(r"worst slack (?:max )?(-?[\d.]+)", setup)
    tns = re.search(r"tns (?:max )?(-?[\d.]+)", setup)
    hold = (reports / "hold.rpt").read_text()
    hold_tns = re.search(r"tns (?:min )?(-?[\d.]+)", hold)
    hold_wns = re.search(r"worst slack (?:min )?(-?[\d.]+)", hold)
    print(f"placed: setup worst slack {wns.group(1) if wns else '?'} ps, TNS {tns.group(1) if tns else '?'} ps "
          f"(slow corner, ideal clocks)")
    print(f"placed: hold worst slack {hold_wns.group(1) if hold_wns else '?'} ps, "
          f"TNS {hold_tns.group(1) if hold_tns else '?'} ps (fast corner, before hold repair)")
    for block in setup.split("Startpoint: ")[1:6]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \(", block)
        if end and slack:
            print(f"  {float(slack.group(1)):8.1f} ps  {start} -> {end.group(1)}")

    flavours = {}
    for line in (reports / "cells.rpt").read_text().splitlines():
        flavour, count = line.split()
        flavours[flavour] = int(count)
    cells = sum(flavours.values())
    slvt = flavours.get("SL", 0) / max(cells, 1)
    print(f"placed: {cells} cells with taps and buffers, SLVT share {100 * slvt:.1f}% (limit 32%)")
    if slvt > SLVT_LIMIT:
        faults.append(f"SLVT share {100 * slvt:.1f}% is over the limit")

    unconstrained = (reports / "unconstrained.rpt").read_text().strip()
    if unconstrained:
        faults.append("constraints leave something untimed:\n" + unconstrained)

    macros = (reports / "macros.rpt").read_text()
    faults += [line[6:] for line in macros.splitlines() if line.startswith("fault ")]
    supply = (reports / "supply.rpt").read_text()
    faults += [line[6:] for line in supply.splitlines() if line.startswith("fault ")]
    print(f"placed: {macros.splitlines()[0]}, {len(faults)} faults")

    for fault in faults:
        print(f"FAULT: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
