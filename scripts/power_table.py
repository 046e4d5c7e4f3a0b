#!/usr/bin/env python3
# Power tables by group and unit

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
TOLERANCE_MW = 0.05
SEQUENTIAL = ("DFF", "SDF", "DLL", "ICG")
ONE_SLICE = "u_slice_0, within the above"
MACRO_ROW = {"crb_slice": "register files", "crb_top": "slice partitions"}
BUFFERS = [
    ("clock gates", r"u_gate"), ("clock tree", r"^(clkbuf|clkload|cts|clock_)|_clock_buffer$"), ("hold buffers", r"^hold"),
    ("port and repair buffers", r"^(input|output|rebuffer|split|wire|load_slew|port_buffer)")]
UNITS = {
    "crb_slice": [
        ("searcher FFT", r"^u_searcher\.u_fft\."), ("searcher fourth power", r"^u_searcher\.u_fourth_power\."),
        ("searcher bin accumulator", r"^u_searcher\.u_bin_accum\."), ("rest of searcher", r"^u_searcher\."),
        ("loop", r"^u_loop\."), ("seed table", r"^u_seeds\."), ("configuration", r"^u_cfg\."), ("slice BIST", r"^u_bist\."),
        ("register-file wrappers", r"^u_(ctx_nco|ctx_track|sym_mem|bin_mem)\.")],
    "crb_top": [
        ("aid table", r"^u_aid_table\."), ("register core", r"^u_reg_core\."), ("register port", r"^u_reg_port\."),
        ("MBIST controller", r"^u_mbist_ctrl\."), ("lock counts", r"^u_lock_count\."), ("lane stations", r"^g_lane\["),
        ("reset tree", r"^u_(reset_tree|core_reset_sync|reg_reset_sync)\."), ("clock tree", r"^u_reg_clk_mux\.")],
}
TAIL = ["clock gates", "clock tree", "hold buffers", "port and repair buffers", "fill, tap and decap", "other"]


def fail(message):
    sys.exit(f"power_table: {message}")


# Standard cells carry the kit's suffix, so any other master is a register file or a slice
def unit_of(name, cell, level):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill, tap and decap"
    if "_ASAP7_" not in cell:
        return MACRO_ROW[level]
    if cell.startswith("ICG"):
        return "clock gates"
    return next((unit for unit, pattern in BUFFERS + UNITS[level] if re.search(pattern, name)), "other")


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the instance table's header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            watts = []
        if len(fields) != 6 or len(watts) != 4 or not all(map(math.isfinite, watts)):
            fail(f"{path} line {number} is malformed, for it must hold six fields with four finite powers: {line!r}")
        rows.append((fields[0].replace("\\", ""), fields[1], watts[3] * 1e3))
    return rows


def MACRO_MW_CELLS(limits):
    return set(tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {}))


def read_run(text, level, instances):
    label, _, folder = text.partition("=")
    folder = Path(folder)
    if not label or not (folder / "report.json").is_file():
        fail(f"--run {text!r} must be LABEL=DIR, with DIR/report.json")
    report = json.loads((folder / "report.json").read_text())
    if report.get("name") not in (level, f"{level}_1100mhz"):
        fail(f"{folder} holds the sign-off of {report.get('name')}, not of {level} or its 1.1 GHz grade")
    names = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "leakage_power_mw"]
    figures = {name: report.get("figures", {}).get(name) for name in names}
    if missing := [name for name, mw in figures.items() if not isinstance(mw, (int, float))]:
        fail(f"{folder}/report.json has no {', '.join(missing)}")
    parts = sum(figures[name] for name in names[1:5])
    figures["logic_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    if abs(parts - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{label}: macros, sequential, clock and combinational add up to {parts:.3f} mW, "
             f"not the total of {figures['power_mw']:.3f} mW")
    path = Path(instances) if instances else folder / "power" / "instances.tsv"
    print(f"power_table: {label}: reading {path}", file=sys.stderr)
    rows = read_instances(path)

    # Add what the sign-off adds to each macro copy (a block's own run or the settings' macro_mw), so that
    # the units reach its total
    limits = REPO / "signoff" / f"{report['name']}.limits.toml"
    if not limits.is_file():
        fail(f"{limits} is missing")
    cells = {cell for _, cell, _ in rows}
    stated = {master: (mw, 0) for master, mw in tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {}).items()
              if master in cells}
    for master in cells - stated.keys():
        if (folder.parent / master / "report.json").is_file():
            block = read_run(f"{master}={folder.parent / master}", master, None)
            stated[master] = block["units"]["total"]

    # Sum the instances by unit, and the other ones by prefix
    units = defaultdict(lambda: [0.0, 0])
    other = defaultdict(lambda: [0.0, 0])
    for name, cell, mw in rows:
        unit = unit_of(name, cell, level)
        added, count = stated.get(cell, (0.0, 0))
        mw, count = mw + added, count + cell.startswith(SEQUENTIAL)
        units[unit] = [units[unit][0] + mw, units[unit][1] + count]
        if name == "u_slice_0":
            units[ONE_SLICE] = [mw, count]
        if unit == "other":
            prefix = re.sub(r"\d+", "*", name.split(".")[0])
            other[prefix] = [other[prefix][0] + mw, other[prefix][1] + 1]
    total = sum(mw for unit, (mw, _) in units.items() if unit != ONE_SLICE)

    # The table counts each block copy with the block's run beside this one. A top's sign-off counts a
    # block with the whole run in build/signoff, whatever its activity, or, without one, as its Liberty
    # alone; the difference is moved into the figures here.
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    counted = {}
    for note in notes:
        if found := re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note):
            block, mw = found.group(1), float(found.group(2))

            # Take the unrounded figure of the run that the sign-off read, where it is that one
            whole = REPO / "build" / "signoff" / block / "report.json"
            if whole.is_file():
                exact = json.loads(whole.read_text()).get("figures", {}).get("power_mw")
                if isinstance(exact, (int, float)) and abs(exact - mw) < 0.006:
                    mw = exact
            counted[block] = mw
    moved = sum(stated[cell][0] - counted.get(cell, 0.0) for _, cell, _ in rows
                if cell in stated and cell not in MACRO_MW_CELLS(limits))
    if abs(moved) > TOLERANCE_MW:
        print(f"power_table: {label}: the sign-off counted the blocks with {counted or 'their Liberty alone'}; "
              f"the block runs beside this one move the total by {moved:+.3f} mW", file=sys.stderr)
        figures["power_mw"] += moved
        figures["macro_power_mw"] += moved
        figures["logic_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{label}: the instances add up to {total:.3f} mW, not the total of {figures['power_mw']:.3f} mW "
             "(each block needs its own sign-off folder beside this one)")
    units["total"] = [total, sum(count for unit, (_, count) in units.items() if unit != ONE_SLICE)]
    return {"label": label, "figures": figures, "units": units, "other": other, "stated": stated}


def table(caption, first, runs, key, names):
    counted = key == "units"
    header = [first] + [text for run in runs for text in [f"{run['label']} mW"] + ["sequential"] * counted + ["share"]]
    body = []
    for name in names:
        row = [name]
        for run in runs:
            mw, count = run[key][name]
            row += [f"{mw:.3f}"] + [str(count)] * counted + [f"{100 * mw / run['figures']['power_mw']:.1f} %"]
        if len(runs) == 2:
            row.append(f"{runs[1][key][name][0] - runs[0][key][name][0]:+.3f}")
        body.append(row)
    header += ["difference mW"] * (len(runs) == 2)
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.rjust(width) if column else cell.ljust(width)
                                 for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    lines = [rule, line(header), rule, *map(line, body), rule]
    print("\n".join([f".. table:: {caption}", ""] + ["   " + text for text in lines] + [""]))


def main():
    parser = argparse.ArgumentParser(description="Power tables by group and unit")
    parser.add_argument("--level", required=True, choices=sorted(MACRO_ROW))
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=DIR")
    parser.add_argument("--instances", help="instance table to read in place of the single run's own")
    args = parser.parse_args()
    if len(args.run) > 2 or (args.instances and len(args.run) > 1):
        fail("give one or two runs, and --instances only with one")
    runs = [read_run(text, args.level, args.instances) for text in args.run]
    macros = MACRO_ROW[args.level]

    # Groups of the sign-off
    groups = [("total", "power_mw"), (macros, "macro_power_mw"), ("sequential", "sequential_power_mw"),
              ("clock network", "clock_power_mw"), ("combinational", "combinational_power_mw"),
              ("leakage, within the above", "leakage_power_mw"), ("logic, total less macros", "logic_mw")]
    for run in runs:
        run["groups"] = {name: (run["figures"][key], None) for name, key in groups}
    table(f"Power of {args.level} by group", "group", runs, "groups", [name for name, _ in groups])

    # Units of the instance table
    names = [macros] + [ONE_SLICE] * (args.level == "crb_top") + [unit for unit, _ in UNITS[args.level]]
    names += [unit for unit in TAIL if unit not in names] + ["total"]
    table(f"Power of {args.level} by unit", "unit", runs, "units", names)
    for run in runs:
        stated = ", ".join(f"{mw:.2f} mW for each {master}" for master, (mw, _) in sorted(run["stated"].items()))
        biggest = sorted(run["other"].items(), key=lambda item: -item[1][0])[:5]
        prefixes = ", ".join(f"``{prefix}`` ({count} cell{'s' * (count > 1)}, {mw:.3f} mW)" for prefix, (mw, count) in biggest)
        print(f"In {run['label']}, the macro rows include the power that the sign-off adds to what Liberty gives "
              f"({stated or 'none'}). The largest prefixes in other are {prefixes or 'none'}.\n")


if __name__ == "__main__":
    main()
