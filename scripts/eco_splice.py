#!/usr/bin/env python3
"""Splice of routed ECO nets into a patched DEF."""

import argparse
import sys

from def_nets import Def, connections, normalized, read_names, vias_used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with every wire but the ECO nets'")
    parser.add_argument("routed", help="DEF of the scratch session with the ECO nets routed")
    parser.add_argument("--nets", required=True, help="ECO net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = Def(args.patched)
    routed = Def(args.routed)
    names = read_names(args.nets)
    print(f"ECO splice: {len(names)} nets from {args.routed}")

    # Check that the scratch session kept each net's pins
    target = patched.nets()
    source = routed.nets()
    faults = []
    for name in names:
        if name not in target or name not in source:
            faults.append(f"net {name} is missing from {args.patched if name not in target else args.routed}")
        elif connections(target[name]) != connections(source[name]):
            faults.append(f"net {name} has other pins in {args.routed}")

    # Refuse vias that only the scratch DEF defines
    defined = set(" ".join(patched.text_sections().get("VIAS", [])).split())
    scratch_vias = set(" ".join(routed.text_sections().get("VIAS", [])).split())
    for name in names:
        if name in source:
            for via in vias_used(source[name]) & (scratch_vias - defined):
                faults.append(f"net {name} uses the via {via}, which the patched DEF does not define")

    if faults:
        for fault in faults:
            print(f"ECO splice: {fault}")
        print("ECO splice: FAIL")
        return 1

    # Replace the entries in place, so that the net order stays as it was
    for name in names:
        target[name] = source[name]
        text = normalized(source[name])
        print(f"ECO splice: net {name}, {text.count(' + ROUTED ') + text.count(' NEW ')} routing statements")
    patched.write(args.out)
    print(f"ECO splice: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
