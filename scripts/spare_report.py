#!/usr/bin/env python3
"""Spare cell report of a placed and a final layout."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_(\d+)$")
REVISION = re.compile(r"^u_revision\.g_bit\[(\d)\]\.g_(?:one|zero)\.u_(high|low)$")
GROUP_CELLS = {"tielo": 1, "tiehi": 1, "inv": 2, "buf": 1, "nand2": 2, "nor2": 2, "aoi22": 1,
               "oai22": 1, "ao22": 1, "xor2": 1, "dff": 1}
OUTPUTS = {"tielo": "L", "tiehi": "H", "dff": "QN"}


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    """Components with place and orientation, and each net's pins."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die_match = re.search(r"^DIEAREA ([^;]*);", text, re.M)
    die = [float(v) / units for v in re.findall(r"-?\d+", die_match.group(1))[:4]] if die_match else None

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1).split(";") if match else []

    components = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units,
                         words[index + 5], word)
        components[name] = (master, place)
    nets = defaultdict(list)
    for statement in section("NETS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in pins]
    return units, die, components, nets


def center(components, sizes, name):
    master, place = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] + width / 2, place[1] + height / 2


def check_level(args):
    sizes, classes = read_lef(args.lef)
    _, die, placed, _ = read_def(args.placed)
    _, _, final, nets = read_def(args.final)
    faults = []

    def item(ok, text):
        print(f"spare_report: {'ok  ' if ok else 'FAIL'}  {text}")
        if not ok:
            faults.append(text)

    # Group the spare cells and count them by kind
    groups = defaultdict(list)
    for name, (master, _) in final.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((match.group(2), name, master))
    kinds = Counter(kind for members in groups.values() for kind, _, _ in members)
    print(f"spare_report: {args.level}: {len(groups)} groups, "
          f"{sum(kinds.values())} cells: " + ", ".join(f"{kinds[k]} {k}" for k in GROUP_CELLS))
    if args.groups:
        item(len(groups) == args.groups, f"{len(groups)} groups (the specification's {args.groups})")
    else:
        item(len(groups) > 0, f"{len(groups)} groups, as many as the reach needs")
    whole = [g for g, members in groups.items()
             if Counter(kind for kind, _, _ in members) == Counter(GROUP_CELLS)]
    item(len(whole) == len(groups), f"{len(whole)} of {len(groups)} groups hold the whole cell mix")

    # Compare the spare cells of the final layout with those at placement
    placed_spares = {n: (m, p[:3] if p else None) for n, (m, p) in placed.items() if SPARE.match(n)}
    final_spares = {n: (m, p[:3] if p else None) for n, (m, p) in final.items() if SPARE.match(n)}
    moved = sorted(n for n in placed_spares if final_spares.get(n) != placed_spares[n])
    added = sorted(set(final_spares) - set(placed_spares))
    item(not moved and not added and placed_spares,
         f"{len(final_spares)} spare cells in the final layout, {len(moved)} changed or missing "
         f"and {len(added)} added since placement{': ' + ' '.join(moved[:5] + added[:5]) if moved or added else ''}")

    # Check the ties and open outputs
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    loose = []
    used = []
    for group, members in sorted(groups.items()):
        tie_net = f"spare_{group}_tie_low"
        for kind, name, master in members:
            connections = pins_of.get(name, {})
            output = OUTPUTS.get(kind, "Y")
            for pin, net in connections.items():
                if kind == "tielo" and pin == output:
                    ok = net == tie_net
                elif kind == "dff" and pin == "CLK":
                    ok = True
                elif pin == output:
                    ok = False
                else:
                    ok = net == tie_net
                if not ok:
                    (used if args.used_allowed else loose).append(f"{name}/{pin} on {net}")
            inputs_missing = kind not in ("tielo", "tiehi") and not any(
                net == tie_net or args.used_allowed for pin, net in connections.items() if pin != output)
            if inputs_missing:
                loose.append(f"{name} has no tied input")
    item(not loose, f"every spare input on its group's tie-low net and every output open "
                    f"({len(loose)} exceptions{': ' + '; '.join(loose[:4]) if loose else ''})")
    if args.used_allowed:
        print(f"spare_report: {len(used)} spare pins reconnected by the change" +
              "".join(f"\n    {entry}" for entry in sorted(used)))

    # Check that every spare flop is clocked and on no chain
    flops = [name for members in groups.values() for kind, name, _ in members if kind == "dff"]
    unclocked = [n for n in flops if not pins_of.get(n, {}).get("CLK")]
    chained = [n for n in flops if pins_of.get(n, {}).get("QN") and not args.used_allowed]
    item(not unclocked, f"{len(flops) - len(unclocked)} of {len(flops)} spare flops clocked")
    item(not chained, f"{len(chained)} spare flops drive anything, so none is on a chain")

    # Measure the reach from each standard cell to its nearest group
    centers = {}
    for group, members in groups.items():
        points = [center(final, sizes, name) for _, name, _ in members]
        centers[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst, worst_cell = 0.0, None
    covered = 0
    for name, (master, place) in final.items():
        if place is None or classes.get(master) != "CORE" or SPARE.match(name) or REVISION.match(name):
            continue
        x, y = center(final, sizes, name)
        if args.cover_box:
            x0, y0, x1, y1 = args.cover_box
            inside = x0 <= x <= x1 and y0 <= y <= y1
            if not inside and not any(re.fullmatch(p, name) for p in args.cover_pattern):
                continue
        covered += 1
        nearest = min(math.hypot(x - gx, y - gy) for gx, gy in centers.values()) if centers else math.inf
        if nearest > worst:
            worst, worst_cell = nearest, name
    item(covered > 0 and worst <= args.reach,
         f"{worst:.1f} um from the farthest of {covered} standard cells ({worst_cell}) to its nearest group "
         f"(at most {args.reach})")

    # Count the cells and area with and without the spares
    core_cells = [(n, m) for n, (m, p) in final.items() if classes.get(m, "").startswith("CORE")
                  and classes.get(m) != "CORE SPACER"]
    spare_area = sum(sizes[m][0] * sizes[m][1] for n, m in core_cells if SPARE.match(n))
    cell_area = sum(sizes[m][0] * sizes[m][1] for n, m in core_cells)
    spare_count = sum(1 for n, _ in core_cells if SPARE.match(n))
    print(f"spare_report: {len(core_cells)} standard cells with the spares, {len(core_cells) - spare_count} without; "
          f"spare area {spare_area:.1f} um2 of {cell_area:.1f} um2")

    # Sum the power of the spares, from the sign-off's instance report
    if args.power:
        total = spare_power = 0.0
        rows = 0
        with open(args.power) as table:
            header = table.readline().rstrip("\n").split("\t")
            column = header.index("total_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                watts = float(fields[column])
                total += watts
                rows += 1
                if SPARE.match(fields[0]):
                    spare_power += watts
        item(rows > 0, f"the spares take {1000 * spare_power:.4f} mW of the {1000 * total:.3f} mW that the "
                       f"instance report sums, {1000 * (total - spare_power):.3f} mW without them ({args.power})")

    # Check the revision pairs
    if args.revision:
        pairs = defaultdict(dict)
        for name, (master, place) in final.items():
            match = REVISION.match(name)
            if match:
                pairs[int(match.group(1))][match.group(2)] = (name, master, place)
        bad = []
        value = 0
        for bit in range(8):
            pair = pairs.get(bit, {})
            if set(pair) != {"high", "low"}:
                bad.append(f"bit {bit} has {sorted(pair)}")
                continue
            driving = [side for side, (name, _, _) in pair.items()
                       if any(len(nets[net]) > 1 for net in [pins_of.get(name, {}).get("H" if side == "high" else "L")] if net)]
            if len(driving) != 1:
                bad.append(f"bit {bit} driven by {driving or 'neither cell'}")
                continue
            value |= (driving[0] == "high") << bit
            (_, high_master, high_place), (_, low_master, low_place) = pair["high"], pair["low"]
            if abs(high_place[1] - low_place[1]) > 1e-6:
                bad.append(f"bit {bit} pair in two rows")
        item(not bad, f"eight revision pairs, each side by side with one cell driving "
                      f"({'; '.join(bad) if bad else 'revision ' + str(value)})")
        if args.revision_value is not None:
            item(value == args.revision_value, f"revision cells give {value} (expected {args.revision_value})")

    if faults:
        print(f"spare_report: {args.level}: {len(faults)} faults")
        return 1
    print(f"spare_report: {args.level}: every check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--placed", required=True, help="DEF after the spares were placed")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, help="the number of groups, where it is fixed")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--cover-box", type=float, nargs=4, help="only cells in this box, um")
    parser.add_argument("--cover-pattern", action="append", default=[], help="and cells of these names")
    parser.add_argument("--revision", action="store_true", help="check the eight revision pairs")
    parser.add_argument("--revision-value", type=int)
    parser.add_argument("--power", help="the sign-off's instance power report")
    parser.add_argument("--used-allowed", action="store_true", help="list reconnected spares instead of failing")
    return check_level(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
