#!/usr/bin/env python3
# ==============================================================================
# drc_map.py : detailed-route violations by type, layer and area
# ==============================================================================
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--bin", type=float, default=5.0, help="map bin in um")
arguments = parser.parse_args()

markers = []
kind = None
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
with open(arguments.report) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif "bbox =" in line:
            match = pattern.search(line)
            if not match or kind is None:
                sys.exit(f"drc_map: unparsed line: {line.rstrip()}")
            x0, y0, x1, y1 = map(float, match.group(1, 2, 3, 4))
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))

if not markers:
    print("violations 0")
    sys.exit(0)

print(f"violations {len(markers)}")
for (kind, layer), count in collections.Counter((m[0], m[1]) for m in markers).most_common(12):
    print(f"  {count:6d}  {kind:28s} {layer}")

# Map, north up
size = arguments.bin
bins = collections.Counter((int(m[2] // size), int(m[3] // size)) for m in markers)
columns = max(x for x, _ in bins) + 1
rows = max(y for _, y in bins) + 1
print(f"\nviolations per {size:g} um bin, north up, x from 0")
for y in range(rows - 1, -1, -1):
    print("".join(f"{bins.get((x, y), 0):4d}" if bins.get((x, y)) else "   ." for x in range(columns)))
