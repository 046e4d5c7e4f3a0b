#!/usr/bin/env python3
"""Opens the reserved M6 bands in a slice abstract, whose M6 is otherwise closed."""

import re
import sys
from pathlib import Path


def read_bands(plan):
    match = re.search(r"set m6_bands \{(.*)\}", Path(plan).read_text())
    return [tuple(float(v) for v in band.split()) for band in re.findall(r"\{([^{}]+)\}", match.group(1))]


def main():
    lef_path, plan = sys.argv[1], sys.argv[2]
    bands = sorted(read_bands(plan))
    text = Path(lef_path).read_text()
    obs = re.search(r"(    LAYER M6 ;\n)((?:\s+RECT [^\n]+\n)+)", text[text.index("  OBS"):])
    if not obs:
        sys.exit("open_bands: the abstract has no M6 obstruction")
    rects = [tuple(float(v) for v in line.split()[1:5]) for line in obs.group(2).strip().splitlines()]
    if len(rects) != 1:
        sys.exit(f"open_bands: {len(rects)} M6 obstructions, one over the whole slice expected")
    x0, y0, x1, y1 = rects[0]
    pieces = []
    low = y0
    for band_low, band_high in bands:
        if band_low > low:
            pieces.append((x0, low, x1, band_low))
        low = max(low, band_high)
    if low < y1:
        pieces.append((x0, low, x1, y1))
    body = "".join(f"     RECT  {a:g} {b:g} {c:g} {d:g} ;\n" for a, b, c, d in pieces)
    start = text.index("  OBS") + obs.start(2)
    end = text.index("  OBS") + obs.end(2)
    Path(lef_path).write_text(text[:start] + body + text[end:])
    opened = sum(high - low for low, high in bands)
    print(f"open_bands: {len(bands)} M6 bands opened, {100 * opened / (y1 - y0):.1f}% of the slice's height")


if __name__ == "__main__":
    main()
