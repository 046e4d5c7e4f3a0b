#!/usr/bin/env python3
# Hold buffer table

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = {
    "scan_link": "scan links",
    "regfile_pin": "register-file pins",
    "slice_input": "slice inputs",
    "lane_register": "top lane input registers",
    "aid_input": "aid-table inputs from the slices",
    "other": "others",
    "untraced": "untraced",
}
HEADER = ["buffer", "master", "class", "shared", "source", "endpoints"]


def fail(message):
    sys.exit(f"hold_table: {message}")


# Read one level's rows, failing on anything that does not parse
def read_rows(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: no header line")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not all(fields):
            fail(f"{path}:{number}: expected {len(HEADER)} fields, found {line!r}")
        buffer, master, kind, shared, source, endpoints = fields
        for name in [kind] + ([] if shared == "-" else shared.split(",")):
            if name not in CLASSES:
                fail(f"{path}:{number}: unknown class {name!r}")
        rows.append((buffer, kind, shared != "-", endpoints.split(",")))
    if not rows:
        fail(f"{path}: no hold buffers")
    return rows


# Name an endpoint's RTL unit by the first two levels of its instance
def unit_of(endpoint):
    if "/" not in endpoint:
        return "ports"
    instance = re.sub(r"\[\d+\]", "[*]", endpoint.rsplit("/", 1)[0].split("$")[0])
    if instance.startswith("_"):
        return "gates"
    levels = instance.split(".")
    if len(levels) == 1:
        return "top level"
    return ".".join(levels[:2] if len(levels) > 2 else levels[:1])


def summarize(label, rows):
    by_class = defaultdict(list)
    for row in rows:
        by_class[row[1]].append(row)
    lines = []
    for kind in CLASSES:
        members = by_class.get(kind, [])
        if not members:
            continue
        served = Counter(end for _, _, _, ends in members for end in set(ends))
        shared = sum(1 for row in members if row[2])
        units = ""
        if kind == "other":
            counts = Counter(unit for _, _, _, ends in members for unit in {unit_of(end) for end in ends})
            units = ", ".join(f"{unit} ({count})" for unit, count in counts.most_common(5))
        mean = sum(served.values()) / len(served)
        lines.append([label, CLASSES[kind], str(len(members)), str(shared), str(len(served)),
                      f"{mean:.2f}", str(max(served.values())), units or "-"])
    total = sum(len(members) for members in by_class.values())
    print(f"{label}: {total} hold buffers in {len(by_class)} classes", file=sys.stderr)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, metavar="LABEL=TSV")
    args = parser.parse_args()

    body = []
    for entry in args.table:
        label, _, path = entry.partition("=")
        if not label or not path:
            fail(f"--table {entry!r} is not LABEL=TSV")
        body += summarize(label, read_rows(path))

    # Print a simple table, with the units column left open
    head = ["Level", "Class", "Buffers", "Shared", "Endpoints", "Per endpoint", "Most", "Commonest endpoint units (buffers)"]
    widths = [max(len(line[column]) for line in body + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for line in body:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
