#!/usr/bin/env python3
"""Design description of the patched copy, with every path into the copy."""

import argparse
import json
import os
import sys


def redirect(value, root, prefix):
    if isinstance(value, dict):
        return {key: redirect(item, root, prefix) for key, item in value.items()}
    if isinstance(value, list):
        return [redirect(item, root, prefix) for item in value]
    if isinstance(value, str) and value and not value.startswith("+") and os.path.exists(os.path.join(root, value)):
        return os.path.join(prefix, value)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description inside the patched copy")
    parser.add_argument("--root", required=True, help="the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's path from the project's root")
    args = parser.parse_args()
    design = json.load(open(args.design))
    redirected = redirect(design, args.root, args.prefix)
    moved = json.dumps(redirected) .count(args.prefix)
    if not moved:
        sys.exit(f"eco_design: no path of {args.design} lies in {args.root}")
    json.dump(redirected, sys.stdout, indent=2)
    print()
    print(f"eco_design: {moved} paths of {args.design} point into {args.prefix}", file=sys.stderr)


if __name__ == "__main__":
    main()
