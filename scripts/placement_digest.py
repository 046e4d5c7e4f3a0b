#!/usr/bin/env python3
"""Placement digest of a DEF."""

import argparse
import collections
import hashlib
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """Return one line per component: name, master, status, location and orientation."""
    rows = []
    inside = False
    entry = []
    declared = None
    with open(path) as channel:
        for line in channel:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                rows.append(component_row(" ".join(entry)))
                entry = []
    if declared is None:
        sys.exit(f"placement digest: {path} has no COMPONENTS section")
    if len(rows) != declared:
        sys.exit(f"placement digest: {path} declares {declared} components and lists {len(rows)}")
    return sorted(rows)


def component_row(text):
    entry = ENTRY.match(text)
    if not entry:
        sys.exit(f"placement digest: cannot read the component '{text[:80]}'")
    name, master, rest = entry.groups()
    placement = PLACEMENT.search(rest)
    if placement:
        status, x, y, orientation = placement.groups()
    else:
        status, x, y, orientation = "UNPLACED", "-", "-", "-"
    return f"{name} {master} {status} {x} {y} {orientation}"


def digest_text(rows):
    listing = "".join(row + "\n" for row in rows)
    masters = collections.Counter(row.split()[1] for row in rows)
    lines = [f"components {len(rows)}", f"sha256 {hashlib.sha256(listing.encode()).hexdigest()}"]
    lines += [f"master {master} {count}" for master, count in sorted(masters.items())]
    return "\n".join(lines) + "\n", listing


def first_differences(reference_rows, rows, limit):
    """Components whose line differs, by name, with the reference's line first."""
    reference = {row.split()[0]: row for row in reference_rows}
    current = {row.split()[0]: row for row in rows}
    differences = []
    for name in sorted(set(reference) | set(current)):
        if reference.get(name) != current.get(name):
            differences.append((reference.get(name, "(absent)"), current.get(name, "(absent)")))
            if len(differences) == limit:
                break
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE", help="write the digest of the DEF")
    action.add_argument("--check", metavar="FILE", help="fail unless the DEF has this digest")
    parser.add_argument("--listing", metavar="FILE",
                        help="with --write, also write the sorted listing; with --check, the reference listing")
    parser.add_argument("--show", type=int, default=10, help="differing components to print")
    args = parser.parse_args()

    rows = read_components(args.def_file)
    digest, listing = digest_text(rows)
    print(f"placement digest: {args.def_file}: {len(rows)} components")

    if args.write:
        Path(args.write).write_text(digest)
        if args.listing:
            Path(args.listing).write_text(listing)
        print(f"placement digest: wrote {args.write}")
        return 0

    reference = Path(args.check)
    if not reference.is_file():
        print(f"placement digest: FAIL, no digest {reference} to check against")
        return 1
    expected = reference.read_text()
    if expected == digest:
        print(f"placement digest: PASS, same as {reference}")
        return 0

    print(f"placement digest: FAIL, the components differ from {reference}")
    for old, new in zip(expected.splitlines()[:2], digest.splitlines()[:2]):
        if old != new:
            print(f"  expected {old}\n  found    {new}")
    if not args.listing:
        print("  give --listing with the reference listing to see which components differ")
    elif not Path(args.listing).is_file():
        print(f"  the reference listing {args.listing} is missing, so the differing components are not shown")
    else:
        reference_rows = Path(args.listing).read_text().splitlines()
        for old, new in first_differences(reference_rows, rows, args.show):
            print(f"  was {old}\n  now {new}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
