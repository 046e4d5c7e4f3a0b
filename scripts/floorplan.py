#!/usr/bin/env python3
"""Floorplan generation for the slice and the top."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Slice outline
SLICE_UTILIZATION = 0.54
# Eight sites more than release 1.3's 105.30 um hold the spare cells' 24 um2 at 54%. Four of them
# come out of the east margin, so the die stays within its goal, and the height stays, so the north
# register files keep their place against the rows. The 1.1 GHz grade's sizing placed 54.5% of
# that core, so it is 24 sites wider again, within the grade's outline goal.
SLICE_CORE = (107.028, 96.66)
SLICE_CORE_MARGIN = 1.08
SLICE_EAST_MARGIN = 0.864

# Growth from the synthesized netlist to global placement. Scan flops replace the plain ones and
# flops with an asynchronous reset get a mux. Placement buffers and resizes the other cells by
# about 5% (2,587 um2 placed against 2,471 synthesized at the first outline). Tap cells stand at
# the ends of every row and beside the macros, about four a row.
PLACEMENT_GROWTH = 1.05
SCAN_MUX = "AO22x1_ASAP7_75t_L"
TAP_AREA_PER_ROW = 4 * 0.108 * 0.27

# Spare cells: 20 groups of 4.482 um of the smallest drives in one row
SLICE_SPARE_AREA = 20 * 4.482 * 0.27

# Reserved M6 bands: one each strap period, together a third of the slice's M6 tracks
BAND_PERIOD = 10.8
BAND_OFFSET = BAND_PERIOD / 2
STRAP_OFFSET = 2.4
M6_PITCH = 0.064

# Top arrangement
TOP_COLUMNS = 4
TOP_CHANNEL = 10.0
TOP_SPINE = 25.0
TOP_MARGIN = 5.0

# Slice ports, west to east along the spine edge
SLICE_PORT_GROUPS = [
    ("lane_in", ["in_valid", "in_i", "in_q", "in_slot"]),
    ("lane_out", ["out_valid", "out_i", "out_q", "out_slot", "out_lock"]),
    ("clock", ["clk", "rst_n"]),
    ("aid", ["aid_lock_valid", "aid_lock_locked", "aid_lock_slot", "aid_lock_freq",
             "aid_seed_valid", "aid_seed_slot", "aid_seed_freq"]),
    ("config", ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]),
    ("bist", ["bist_mode", "bist_ready", "bist_clear", "bist_read", "bist_write",
              "bist_addr", "bist_data", "bist_fail"]),
    ("test", ["test_mode", "scan_en", "scan_in", "scan_out"]),
]

# Top ports on the west edge, south to north
TOP_WEST_PORTS = ["scan_out", "scan_in", "scan_en", "test_mode", "reg_rdata", "reg_ack",
                  "reg_wdata", "reg_addr", "reg_write", "reg_req", "reg_rst_n", "reg_clk",
                  "rst_n", "clk"]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_netlist(path, top):
    """Ports with their widths and the master of every instance in the top module."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (kind, width)
    masters = []
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                body, flags=re.M):
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            masters.append(master)
    return ports, masters


def bits(ports, names):
    """Port bits of the named ports, as the flow names them."""
    result = []
    for name in names:
        if name not in ports:
            continue
        width = ports[name][1]
        if width == 1:
            result.append(name)
        else:
            result.extend(f"{name}[{bit}]" for bit in range(width))
    return result


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def slice_plan(args):
    sizes = read_lef_sizes(args.lef)
    ports, masters = read_netlist(args.netlist, "crb_slice")
    cell_area = 0.0
    macro_area = 0.0
    flop_area = 0.0
    scan_area = 0.0
    macros = {}
    for master in masters:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeregfile"):
            macro_area += width * height
            macros[master] = macros.get(master, 0) + 1
            continue
        cell_area += width * height
        flop = re.match(r"^DFF([HL])QNx(\d+)(_.*)$", master)
        if flop:
            twin = "SDF%sx%s%s" % flop.groups()
            if twin not in sizes:
                sys.exit(f"floorplan: no scan twin for {master}")
            flop_area += width * height
            scan_area += sizes[twin][0] * sizes[twin][1] - width * height
        elif "DFF" in master:
            flop_area += width * height
            scan_area += sizes[SCAN_MUX][0] * sizes[SCAN_MUX][1]
    print(f"floorplan: {len(masters)} instances, cell area {cell_area:.1f} um2, "
          f"macro area {macro_area:.1f} um2 ({sum(macros.values())} macros)")

    # Hold the specification's outline, which the locked area goal bounds, and estimate its fill.
    # The estimate grows every cell but the flops by 5% and runs about 0.5% of the core over what
    # placement gives (release 1.2: 54.2% estimated, 53.9% placed), so it only warns the run off an
    # outline that no longer fits, and the floorplan check judges the placed slice.
    core_width, core_height = SLICE_CORE
    rows = round(core_height / ROW_HEIGHT)
    placed_area = (cell_area - flop_area) * PLACEMENT_GROWTH + flop_area + scan_area + macro_area
    placed_area += rows * TAP_AREA_PER_ROW + SLICE_SPARE_AREA
    die_width = round(core_width + SLICE_CORE_MARGIN + SLICE_EAST_MARGIN, 4)
    die_height = round(core_height + 2 * SLICE_CORE_MARGIN, 4)
    utilization = placed_area / (core_width * core_height)
    print(f"floorplan: {placed_area:.1f} um2 expected after global placement "
          f"({scan_area:.1f} um2 more for scan)")
    if utilization > SLICE_UTILIZATION + 0.01:
        sys.exit(f"floorplan: an estimated {100 * utilization:.1f}% of the outline's core is filled; "
                 f"derive the outline again")
    aspect = die_width / die_height
    print(f"floorplan: die {die_width} x {die_height} um, core {core_width} x {core_height} um, "
          f"utilization {100 * utilization:.1f}%, aspect {aspect:.2f}")
    if not 1.0 <= aspect <= 1.3:
        sys.exit(f"floorplan: aspect {aspect:.2f} is outside 1.0 to 1.3")

    bottoms = []
    bottom = SLICE_CORE_MARGIN + BAND_OFFSET
    while bottom + BAND_PERIOD / 3 <= die_height:
        bottoms.append(bottom)
        bottom += BAND_PERIOD
    band_height = math.ceil(BAND_PERIOD / 3 / M6_PITCH) * M6_PITCH
    while True:
        bands = [(round(low, 3), round(min(low + band_height, die_height), 3)) for low in bottoms]
        reserved = sum(high - low for low, high in bands)
        if reserved >= die_height / 3:
            break
        band_height += M6_PITCH
    if band_height > BAND_PERIOD - BAND_OFFSET + STRAP_OFFSET - 0.2:
        sys.exit(f"floorplan: M6 bands of {band_height:.3f} um reach the straps")

    groups = []
    total = sum(len(bits(ports, names)) for _, names in SLICE_PORT_GROUPS)
    listed = set()
    for _, names in SLICE_PORT_GROUPS:
        listed.update(names)
    missing = sorted(set(ports) - listed)
    if missing:
        sys.exit(f"floorplan: slice ports in no group: {' '.join(missing)}")

    # Ports span the spine edge east of the context macro column
    span_start = SLICE_CORE_MARGIN + sizes["fakeregfile_32x46"][0] + 4.0
    span_end = die_width - SLICE_CORE_MARGIN - 2.0
    position = span_start
    slack = 4 * len(SLICE_PORT_GROUPS)
    for group, names in SLICE_PORT_GROUPS:
        pins = bits(ports, names)
        length = (span_end - span_start) * (len(pins) + 4) / (total + slack)
        groups.append((group, round(position, 3), round(position + length, 3), pins))
        position += length

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {SLICE_CORE_MARGIN} {SLICE_CORE_MARGIN} "
        f"{round(die_width - SLICE_EAST_MARGIN, 4)} {round(die_height - SLICE_CORE_MARGIN, 4)}\n")
    lines = [
        "# Slice floorplan, written by scripts/floorplan.py",
        f"set die_box {{0 0 {die_width} {die_height}}}",
        f"set core_margin {SLICE_CORE_MARGIN}",
        f"set band_period {BAND_PERIOD}",
        f"set band_height {round(band_height, 3)}",
        f"set m6_strap_offset {STRAP_OFFSET}",
        "set m6_bands {" + " ".join(f"{{{low} {high}}}" for low, high in bands) + "}",
        "set pin_groups {",
    ]
    for group, low, high, pins in groups:
        lines.append(f"    {group} {{{low} {high}}} {tcl_list(pins)}")
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    print(f"floorplan: {len(bands)} M6 bands of {band_height:.3f} um every {BAND_PERIOD} um, "
          f"{100 * reserved / die_height:.1f}% of the M6 tracks, {total} pins on the south edge")


def top_plan(args):
    sizes = read_lef_sizes(args.lef)
    ports, masters = read_netlist(args.netlist, "crb_top")
    if "crb_slice" not in sizes:
        sys.exit("floorplan: no LEF for crb_slice")
    slice_width, slice_height = sizes["crb_slice"]
    slices = [master for master in masters if master == "crb_slice"]
    if len(slices) != 8:
        sys.exit(f"floorplan: {len(slices)} slices in the netlist, 8 expected")

    row_width = TOP_COLUMNS * slice_width + (TOP_COLUMNS - 1) * TOP_CHANNEL
    die_width = snap(row_width + 2 * TOP_MARGIN, 10 * SITE_WIDTH)
    die_height = snap(2 * slice_height + TOP_SPINE + 2 * TOP_MARGIN, 2 * ROW_HEIGHT)
    west = snap((die_width - row_width) / 2, SITE_WIDTH)
    south_row = snap((die_height - TOP_SPINE) / 2 - slice_height, ROW_HEIGHT)
    north_row = snap(south_row + slice_height + TOP_SPINE, ROW_HEIGHT)
    spine = (round(south_row + slice_height, 3), north_row)
    print(f"floorplan: die {die_width} x {die_height} um, slices {slice_width} x {slice_height} um, "
          f"channels {TOP_CHANNEL} um, spine {spine[1] - spine[0]:.2f} um")

    placements = []
    columns = []
    for column in range(TOP_COLUMNS):
        x = snap(west + column * (slice_width + TOP_CHANNEL), SITE_WIDTH)
        columns.append((round(x, 3), round(x + slice_width, 3)))
        placements.append((f"u_slice_{column}", x, north_row, "R0"))
        placements.append((f"u_slice_{column + 4}", x, south_row, "MX"))

    def lane_bits(prefix, lane):
        names = []
        for suffix, width in (("valid", 1), ("i", 12), ("q", 12), ("slot", 5), ("lock", 1)):
            port = f"{prefix}_{suffix}"
            if port not in ports:
                continue
            names.extend(f"{port}[{width * lane + bit}]" for bit in range(width))
        return names

    lines = [
        "# Top floorplan, written by scripts/floorplan.py",
        f"set die_box {{0 0 {die_width} {die_height}}}",
        f"set spine_box {{{west} {spine[0]} {round(west + row_width, 3)} {spine[1]}}}",
        "set slice_places {",
    ]
    for name, x, y, orient in placements:
        lines.append(f"    {name} {x} {y} {orient}")
    lines.append("}")
    lines.append("set pin_groups {")
    for column, (low, high) in enumerate(columns):
        for lane in (column, column + 4):
            lines.append(f"    lane_in_{lane} top {{{low} {high}}} {tcl_list(lane_bits('lane_in', lane))}")
            lines.append(f"    lane_out_{lane} bottom {{{low} {high}}} "
                         f"{tcl_list(lane_bits('lane_out', lane))}")
    west_pins = bits(ports, TOP_WEST_PORTS)
    lines.append(f"    west left {{{spine[0] - 40} {spine[1] + 40}}} {tcl_list(west_pins)}")
    lines.append("}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {TOP_MARGIN / 2} {TOP_MARGIN / 2} "
        f"{round(die_width - TOP_MARGIN / 2, 4)} {round(die_height - TOP_MARGIN / 2, 4)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "slice":
        slice_plan(args)
    else:
        top_plan(args)


if __name__ == "__main__":
    main()
