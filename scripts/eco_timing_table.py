#!/usr/bin/env python3
"""Timing of the base and of the ECO, side by side: sign-off slack, clock slew and flat timing."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "mbist")


def signoff_slacks(path):
    """Worst setup at SS and hold at FF of each mode, in ps, from a sign-off report."""
    report = json.loads(Path(path).read_text())
    slacks = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.fullmatch(r"(setup|hold)/(\w+)/(SS|FF)", item["name"])
        if not match:
            continue
        kind, mode, corner = match.groups()
        if (kind, corner) not in (("setup", "SS"), ("hold", "FF")):
            continue
        value = re.match(r"(-?[\d.]+) ns", item["text"])
        if not value:
            sys.exit(f"eco_timing_table: unread slack line in {path}: {item['text']}")
        slacks[(kind, mode)] = 1000 * float(value.group(1))
    return slacks


def clock_slews(folder):
    """Worst clock slew of each mode over the corners, in ps, from the clock reports."""
    slews = {}
    for mode in MODES:
        worst = None
        for corner in ("slow", "typical", "fast"):
            log = Path(folder) / f"{mode}_{corner}.log"
            text = log.read_text()
            match = (re.search(r"worst slew ([\d.]+) ps", text)
                     or re.search(r"^slew\s+worst clock pin\s+([\d.]+) ps", text, re.M))
            if not match:
                sys.exit(f"eco_timing_table: no worst slew in {log}")
            worst = max(worst or 0.0, float(match.group(1)))
        slews[mode] = worst
    return slews


def flat_slacks(folder):
    """Worst flat setup at the slow corner and hold at the fast one, in ps, for func, shift and mbist."""
    slacks = {}
    for mode in MODES:
        for kind, corner in (("setup", "slow"), ("hold", "fast")):
            log = Path(folder) / f"{mode}_{corner}.log"
            match = re.search(rf"^{kind}\s+{mode}\s+{corner} worst\s+(-?[\d.]+) ps", log.read_text(), re.M)
            if not match:
                sys.exit(f"eco_timing_table: no {kind} line in {log}")
            slacks[(kind, mode)] = float(match.group(1))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in ("slice", "top"):
        parser.add_argument(f"--{level}", nargs=2, required=True, metavar=("BASE", "ECO"),
                            help=f"sign-off reports of the {level}")
        parser.add_argument(f"--{level}-clock", nargs=2, required=True, metavar=("BASE", "ECO"),
                            help=f"clock report folders of the {level}")
    parser.add_argument("--flat", nargs=2, required=True, metavar=("BASE", "ECO"), help="flat timing folders")
    parser.add_argument("--slew-limit", type=float, required=True, help="clock slew target, ps")
    args = parser.parse_args()

    rows = []
    for level in ("slice", "top"):
        base, eco = (signoff_slacks(path) for path in getattr(args, level))
        for kind in ("setup", "hold"):
            for mode in MODES:
                rows.append((f"{level} {kind}, {mode}", base[(kind, mode)], eco[(kind, mode)], 0.0))
        base, eco = (clock_slews(path) for path in getattr(args, f"{level}_clock"))
        for mode in MODES:
            rows.append((f"{level} clock slew, {mode}", base[mode], eco[mode], None))
    base, eco = (flat_slacks(path) for path in args.flat)
    for kind in ("setup", "hold"):
        for mode in MODES:
            rows.append((f"flat {kind}, {mode}", base[(kind, mode)], eco[(kind, mode)], 0.0))

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - figure (ps)\n     - base\n     - revision 2\n     - change")
    failed = 0
    for name, before, after, floor in rows:
        miss = (floor is not None and after < floor) or (floor is None and after > args.slew_limit)
        failed += miss
        print(f"   * - {name}\n     - {before:.1f}\n     - {after:.1f}\n     - {after - before:+.1f}"
              + (" (missed)" if miss else ""))
    print()
    if failed:
        print(f"eco_timing_table: {failed} figures of revision 2 missed", file=sys.stderr)
        return 1
    print("eco_timing_table: every figure of revision 2 met", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
