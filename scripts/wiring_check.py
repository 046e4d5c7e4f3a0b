#!/usr/bin/env python3
"""Wiring of a layout against its base, ECO nets aside."""

import argparse
import difflib
import sys

from def_nets import Def, normalized, read_names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the frozen base")
    parser.add_argument("result", help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="ECO net names, one a line (may be empty)")
    parser.add_argument("--show", type=int, default=10, help="differing nets to print")
    args = parser.parse_args()

    print(f"wiring check: {args.result} against {args.base}")
    base = Def(args.base)
    result = Def(args.result)
    eco = set(read_names(args.nets))
    faults = []

    # Every net of either side but the ECO's own, statement by statement
    base_nets = base.nets()
    result_nets = result.nets()
    same = 0
    for name in sorted(set(base_nets) | set(result_nets)):
        if name in eco:
            continue
        if name not in result_nets:
            faults.append(f"net {name} is missing")
        elif name not in base_nets:
            faults.append(f"net {name} is new and no ECO net")
        elif normalized(base_nets[name]) != normalized(result_nets[name]):
            old = normalized(base_nets[name]).split(" NEW ")
            new = normalized(result_nets[name]).split(" NEW ")
            change = next((line for line in difflib.unified_diff(old, new, lineterm="", n=0)
                           if line[:1] in "+-" and line[:3] not in ("+++", "---")), "")
            faults.append(f"net {name} has other wiring, first at: {change[1:120]}")
        else:
            same += 1
    for name in sorted(eco):
        if name not in result_nets:
            faults.append(f"ECO net {name} is missing")

    # Supply nets and the plain sections, components aside (the placement digest checks those)
    if base.nets("SPECIALNETS") != result.nets("SPECIALNETS"):
        changed = [name for name in sorted(set(base.nets("SPECIALNETS")) | set(result.nets("SPECIALNETS")))
                   if base.nets("SPECIALNETS").get(name) != result.nets("SPECIALNETS").get(name)]
        faults.append(f"special nets differ: {' '.join(changed)}")
    base_sections = base.text_sections()
    result_sections = result.text_sections()
    for section in sorted(set(base_sections) | set(result_sections)):
        if section != "COMPONENTS" and base_sections.get(section) != result_sections.get(section):
            faults.append(f"section {section} differs")

    print(f"wiring check: {same} nets unchanged, {len(eco)} ECO nets left out")
    if faults:
        for fault in faults[:args.show]:
            print(f"wiring check: {fault}")
        print(f"wiring check: FAIL, {len(faults)} differences")
        return 1
    print("wiring check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
