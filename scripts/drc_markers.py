#!/usr/bin/env python3
"""Place the top's DRC markers of some rules in the slices' register files.

The slice GDS leaves its register files empty, for their layout is merged by the integrator, and the
sign-off takes them as black boxes only at a level whose own database places them. At the slice it
leaves out the markers that lie inside a register file's pin on the pin's own layer, as the
abstract's own; at the top, where the register files are nested in the slices, it does not. This
script takes each marker of the given rules from the top's marker list, finds the slice instance
that holds it, turns it into that slice's coordinates and then into the register file's, and
looks for a pin shape of the marker's layer that holds it whole. It fails on any marker that no such
pin holds, and when a rule has no marker at all, since there is then nothing left to account for.

Usage: drc_markers.py --violations FILE --rules RULE... --top-def DEF --slice-def DEF
       --slice-lef LEF --macro-lef LEF... [--out FILE]
"""
import argparse
import re
import sys

TOLERANCE = 0.0015  # um, half the marker list's rounding and more


def read_components(def_path, masters):
    """Instances of the given masters in a DEF: name -> (master, x, y, orient), in um."""
    units = None
    found = {}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(2) in masters:
                name, master, x, y, orient = match.groups()
                found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if units is None:
        sys.exit(f"drc_markers: {def_path} gives no DEF units")
    return found


def read_lef(paths):
    """Macros in LEF files: name -> {'size': (w, h), 'pins': [(pin, layer, x0, y0, x1, y1)]}."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    macro["pins"].append((pin, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def to_local(point, place, size):
    """A point of the parent's coordinates in an instance's own."""
    _, x0, y0, orient = place
    width, height = size
    dx, dy = point[0] - x0, point[1] - y0
    if orient == "N":
        return dx, dy
    if orient == "S":
        return width - dx, height - dy
    if orient == "FN":
        return width - dx, dy
    if orient == "FS":
        return dx, height - dy
    sys.exit(f"drc_markers: orientation {orient} is not handled")


def local_box(box, place, size):
    a = to_local(box[:2], place, size)
    b = to_local(box[2:], place, size)
    return min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE
            and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--slice-master", default="crb_slice")
    parser.add_argument("--out")
    args = parser.parse_args()

    slice_macro = read_lef([args.slice_lef]).get(args.slice_master)
    if slice_macro is None or slice_macro["size"] is None:
        sys.exit(f"drc_markers: {args.slice_lef} has no size for {args.slice_master}")
    macros = read_lef(args.macro_lef)
    if not macros:
        sys.exit("drc_markers: no macro in the register files' LEF")
    slices = read_components(args.top_def, {args.slice_master})
    register_files = read_components(args.slice_def, set(macros))
    if not slices or not register_files:
        sys.exit("drc_markers: no slice in the top's DEF, or no register file in the slice's DEF")

    markers = {rule: [] for rule in args.rules}
    with open(args.violations) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] not in markers:
                continue
            if len(words) != 5:
                sys.exit(f"drc_markers: line {number} of {args.violations} cannot be read: {line.strip()}")
            markers[words[0]].append(tuple(float(word) for word in words[1:]))

    lines = []
    outside = 0
    for rule, boxes in markers.items():
        layer = rule.split(".")[0]
        held = 0
        for box in boxes:
            place = None
            for slice_name, slice_place in sorted(slices.items()):
                local = local_box(box, slice_place, slice_macro["size"])
                width, height = slice_macro["size"]
                if inside(local, (0, 0, width, height)):
                    place = (slice_name, local)
                    break
            where = "outside every slice"
            pin_found = None
            if place:
                slice_name, local = place
                where = f"{slice_name} ({local[0]:.3f}, {local[1]:.3f})"
                for macro_name, macro_place in sorted(register_files.items()):
                    macro = macros[macro_place[0]]
                    in_macro = local_box(local, macro_place, macro["size"])
                    for pin, pin_layer, *shape in macro["pins"]:
                        if pin_layer == layer and inside(in_macro, shape):
                            pin_found = f"{macro_name}/{pin}"
                            break
                    if pin_found:
                        break
            if pin_found:
                held += 1
                verdict = f"inside {pin_found}"
            else:
                outside += 1
                verdict = "OUTSIDE every register-file pin"
            lines.append(f"{rule} ({box[0]:.3f}, {box[1]:.3f}) in {where}: {verdict}")
        summary = f"{rule}: {len(boxes)} markers, {held} inside a register file's {layer} pin"
        lines.append(summary)
        if not boxes:
            lines.append(f"FAIL: {rule} has no marker in {args.violations}, so nothing is left to account for")
            outside += 1
    verdict = "PASS: every marker lies inside a register file's pin on its own layer" if outside == 0 \
        else f"FAIL: {outside} markers or rules not accounted for by a register file's pin"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("\n".join(line for line in lines if "OUTSIDE" in line or line.startswith(("FAIL", "PASS")) or "markers," in line))
    return 0 if outside == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
