#!/usr/bin/env python3
"""Run the flow's KLayout deck on the windows of a die that no sign-off DRC draw reached.

This stands in for the sign-off's drc on those windows only, since its --seed draws did not reach
them (the windows are listed by drc_windows.py under "never drawn"). For each window it cuts a flat
clip from the routed GDS: every shape that touches the window grown by a margin, and the pins of
each register file drawn from its LEF as metal (the GDS holds the register files as empty cells;
their obstructions are not drawn). It runs the deck on the clip and reads the markers that lie in
the window itself. It runs the deck again on the register files' pins alone, cut to the same box: a
marker found there too, at the same place and by the same rule, lies between two pins of one
register file's abstract and is counted apart as the abstract's own. The latch-up rule
(ACTIVE.LUP.1) reaches 30 um, further than any clip, so its markers in the clip are set aside, and
each device of the window is held to it directly: an n device (active under a gate and NSELECT) needs
the substrate tap active (PSELECT outside NWELL) within 30 um, and a p device the well tap active
(NSELECT in NWELL). That is stricter than the deck, which merges devices within 60 um and asks a
tap of the group only. A marker of a rule that the sign-off reported and left unjudged in its own draws
of the same layout (the rule names in their violations.txt) is counted apart; any other marker
fails the check. A window list without the "never drawn" section, a deck that does not run, a
report that does not parse, or a marker outside the report's known forms fails too.

Usage: drc_stand_in.py --gds GDS --lef LEF... --deck DECK --windows LIST --unjudged VIOLATIONS...
                       --work DIR [--out FILE] [--add-shape LAYER X0 Y0 X1 Y1]...
--add-shape draws an extra rectangle (um) into every clip, and --drop-cells PATTERN takes every
instance of the matching cells out of the layout first (the tap cells, for the latch-up rule): each
makes a bad input of the check's own tests.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
OUTLINE_LAYER = 235
MARGIN_UM = 1.0
LATCHUP_RULE = "ACTIVE.LUP.1"
LATCHUP_UM = 30.0
WINDOW_LINE = re.compile(r"^  column (\d+) row (\d+): \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def fail(message):
    sys.exit(f"drc_stand_in: {message}")


def undrawn_windows(path):
    lines = open(path).read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("never drawn: ")]
    if len(starts) != 1:
        fail(f"{path} has no single 'never drawn' section")
    count = int(lines[starts[0]].split(": ")[1])
    windows = []
    for line in lines[starts[0] + 1:]:
        match = WINDOW_LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line in the 'never drawn' section: {line!r}")
        column, row = int(match.group(1)), int(match.group(2))
        windows.append(((column, row), db.DBox(*(float(match.group(i)) for i in (3, 4, 5, 6)))))
    if len(windows) != count:
        fail(f"{path} lists {len(windows)} windows under 'never drawn: {count}'")
    return windows


def lef_pins(paths):
    """Pin rectangles of each macro, by macro name: [(layer, DBox)]."""
    pins = collections.defaultdict(list)
    for path in paths:
        macro = layer = None
        in_port = False
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port and len(words) == 1:
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                if layer not in LAYERS:
                    fail(f"{path}: pin of {macro} on unknown layer {layer}")
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                pins[macro].append((layer, db.DBox(x0, y0, x1, y1)))
    if not pins:
        fail("no pin shape found in the register files' LEFs")
    return pins


def cut_clip(layout, top, box, pins, extra, path, pins_only=False):
    grown = box.enlarged(MARGIN_UM, MARGIN_UM)
    igrown = grown.to_itype(layout.dbu)
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    shapes = 0
    for index in ([] if pins_only else layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer == OUTLINE_LAYER:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, igrown))
        if region.is_empty():
            continue
        target = clip.layer(info.layer, info.datatype)
        cell.shapes(target).insert(region)
        shapes += region.count()
    drawn_pins = 0
    for inst in top.each_inst():
        if inst.cell.name not in pins:
            continue
        trans = inst.dcplx_trans
        for layer, rect in pins[inst.cell.name]:
            placed = rect.transformed(trans)
            if placed.overlaps(grown) or placed.touches(grown):
                cell.shapes(clip.layer(LAYERS[layer], 0)).insert(placed)
                drawn_pins += 1
    for layer, rect in ([] if pins_only else extra):
        cell.shapes(clip.layer(LAYERS[layer], 0)).insert(rect)
    cell.shapes(clip.layer(OUTLINE_LAYER, 0)).insert(grown)
    clip.write(path)
    return shapes, drawn_pins


def latchup_markers(layout, top, box):
    """Devices of the window with no tap of their kind within 30 um: {(rule, x0, y0, x1, y1): 1}."""
    reach = int(round(LATCHUP_UM / layout.dbu))
    wide = box.enlarged(LATCHUP_UM + 1.0, LATCHUP_UM + 1.0).to_itype(layout.dbu)
    window = db.Region(box.to_itype(layout.dbu))

    def layer(number):
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"the layout has no layer {number}/0 for {LATCHUP_RULE}")
        return db.Region(top.begin_shapes_rec_touching(index, wide)).merged()

    nwell, gate, active, nselect, pselect = (layer(n) for n in (1, 7, 11, 12, 13))
    devices = active.interacting(gate) & window
    found = collections.Counter()
    for kind, device_select, taps in (("n", nselect, (active & pselect) - nwell),
                                      ("p", pselect, active & nselect & nwell)):
        reached = devices.__and__(device_select).not_interacting(taps.sized(reach))
        for polygon in reached.each():
            marker = polygon.bbox().to_dtype(layout.dbu)
            found[(LATCHUP_RULE,) + tuple(round(v, 4) for v in (marker.left, marker.bottom, marker.right,
                                                                  marker.top))] += 1
    return found


def rule_names(root, report):
    """Rule of each category: its name; a blank name takes the text before ' : ' in the description,
    and a name that holds its description ('M.S.1M.S.1 : text') the first half before ' : '."""
    names = {}
    categories = root.find("categories")
    if categories is None:
        fail(f"{report} has no categories section")
    for category in categories.iter("category"):
        name = category.findtext("name") or ""
        description = category.findtext("description") or ""
        rule = name.strip()
        if not rule and " : " in description:
            rule = description.split(" : ")[0].strip()
        elif " : " in rule:
            head = rule.split(" : ")[0].strip()
            half = len(head) // 2
            rule = head[:half] if len(head) % 2 == 0 and head[:half] == head[half:] else head
        if not rule:
            fail(f"{report}: category {name!r} has no rule name")
        names[name] = rule
    return names


def markers(report, box):
    """Markers of the report: {(rule, x0, y0, x1, y1)} inside the window, and a count outside it."""
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, FileNotFoundError) as error:
        fail(f"{report}: {error}")
    names = rule_names(root, report)
    inside = collections.Counter()
    outside = 0
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "")
        if category.startswith("'") and category.endswith("'"):
            category = category[1:-1]
        if category not in names:
            fail(f"{report}: marker of unknown category {category!r}")
        rule = names[category]
        texts = [value.text or "" for value in item.iter("value")]
        numbers = [float(n) for text in texts for n in NUMBER.findall(text.split(":", 1)[-1])]
        if not rule or len(numbers) < 2 or len(numbers) % 2:
            fail(f"{report}: unparsed marker {rule!r} {texts!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        marker = db.DBox(min(xs), min(ys), max(xs), max(ys))
        if marker.overlaps(box) or marker.touches(box):
            inside[(rule,) + tuple(round(v, 4) for v in (marker.left, marker.bottom, marker.right, marker.top))] += 1
        else:
            outside += 1
    return inside, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--unjudged", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out")
    parser.add_argument("--drop-cells")
    parser.add_argument("--add-shape", nargs=5, action="append", default=[],
                        metavar=("LAYER", "X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    unjudged = set()
    for path in args.unjudged:
        for line in open(path):
            if line.strip():
                unjudged.add(line.split()[0])
    if not unjudged:
        fail("no rule name in the sign-off's violations.txt files")
    extra = [(layer, db.DBox(*(float(v) for v in coords))) for layer, *coords in args.add_shape]
    windows = undrawn_windows(args.windows)
    pins = lef_pins(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if args.drop_cells:
        dropped = [inst for inst in top.each_inst() if re.fullmatch(args.drop_cells, inst.cell.name)]
        if not dropped:
            fail(f"no instance of a cell matching {args.drop_cells}")
        for inst in dropped:
            inst.delete()
        print(f"drc_stand_in: {len(dropped)} instances of {args.drop_cells} taken out")
    os.makedirs(args.work, exist_ok=True)

    lines = [f"windows never drawn by the sign-off: {len(windows)}",
             f"rules left unjudged by the sign-off on this layout: {' '.join(sorted(unjudged))}"]
    failed = 0
    for (column, row), box in windows:
        name = f"c{column}_r{row}"
        found = {}
        for kind in ("clip", "pins"):
            clip = os.path.join(args.work, f"{name}_{kind}.gds")
            report = os.path.join(args.work, f"{name}_{kind}.lyrdb")
            log = os.path.join(args.work, f"{name}_{kind}.log")
            if os.path.exists(report):
                os.remove(report)
            counts = cut_clip(layout, top, box, pins, extra, clip, pins_only=(kind == "pins"))
            if kind == "clip":
                shapes, drawn_pins = counts
            with open(log, "w") as handle:
                run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={clip}",
                                      "-rd", f"report_file={report}"], stdout=handle,
                                     stderr=subprocess.STDOUT)
            if run.returncode != 0:
                fail(f"the deck ended with {run.returncode} on {clip} (log {log})")
            found[kind] = markers(report, box)
        inside, outside = found["clip"]
        inside = collections.Counter({key: n for key, n in inside.items() if key[0] != LATCHUP_RULE})
        inside.update(latchup_markers(layout, top, box))
        own = collections.Counter()
        judged = collections.Counter()
        left = collections.Counter()
        for key, n in inside.items():
            rule = key[0]
            if key in found["pins"][0]:
                own[rule] += n
            elif rule in unjudged:
                left[rule] += n
            else:
                judged[rule] += n
        failed += sum(judged.values())
        lines.append(f"column {column} row {row} ({box.left}, {box.bottom}) to ({box.right}, {box.top}): "
                     f"{shapes} shapes, {drawn_pins} register-file pin shapes; "
                     f"markers judged {sum(judged.values())}, of unjudged rules {sum(left.values())}, "
                     f"the abstracts' own {sum(own.values())}, outside the window {outside}")
        for rule, n in sorted(judged.items()):
            lines.append(f"  FAIL {rule}: {n}")
        for rule, n in sorted(left.items()):
            lines.append(f"  unjudged {rule}: {n}")
        for rule, n in sorted(own.items()):
            lines.append(f"  abstract's own {rule}: {n}")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"{verdict}: {failed} judged markers in {len(windows)} windows")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
