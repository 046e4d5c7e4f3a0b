#!/usr/bin/env python3
"""Cell count, threshold mix and longest paths of a synthesized netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.32
VT_SUFFIX = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT", "_SRAM": "SRAM"}


def instance_masters(netlist, top):
    text = Path(netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"cell_report: module {top} not found")
    body = text[start.end():text.index("endmodule", start.end())]
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M)
    return [m for m in masters if m not in ("input", "output", "inout", "wire", "module")]


def vt_of(master):
    match = re.search(r"_ASAP7_75t(_[A-Z]+)$", master)
    return VT_SUFFIX.get(match.group(1), "other") if match else "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--paths", help="path report of the synthesis")
    args = parser.parse_args()

    masters = instance_masters(args.netlist, args.top)
    by_vt = Counter(vt_of(master) for master in masters)
    cells = sum(count for vt, count in by_vt.items() if vt != "macro")
    registers = sum(1 for master in masters if master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")))
    print(f"{args.top}: {cells} cells, {registers} registers, {by_vt['macro']} macros or blocks")
    for vt in sorted(by_vt):
        if vt != "macro":
            print(f"  {vt:5s} {by_vt[vt]:7d}  {100 * by_vt[vt] / max(cells, 1):5.1f}%")
    slvt_share = by_vt["SLVT"] / max(cells, 1)
    print(f"  SLVT share {100 * slvt_share:.1f}% (limit {100 * SLVT_LIMIT:.0f}%)")

    if args.paths and Path(args.paths).exists():
        endpoints = re.findall(r"^Endpoint (\S+), slack (\S+)", Path(args.paths).read_text(), flags=re.M)
        print("  longest paths:")
        for endpoint, slack in endpoints[:5]:
            print(f"    {float(slack):8.1f} ps  {endpoint}")
    if slvt_share > SLVT_LIMIT:
        sys.exit(f"cell_report: SLVT share {100 * slvt_share:.1f}% is over the limit")


if __name__ == "__main__":
    main()
