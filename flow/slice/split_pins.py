"""Split the supply pins of the slice's abstract into segments along each strap.

The abstract from the router gives each M6 supply strap as one long rectangle. The top's drop
analysis draws a block's current at the centre of each pin rectangle, so one rectangle per strap
puts all of the slice's current at its middle column. Cut into segments of one top M7 pitch, the
same metal draws the current along the whole strap, as the slice's cells do.

Usage: split_pins.py ABSTRACT_LEF OUT_LEF SEGMENT_UM
"""
import re
import sys

source, out, segment = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(source).read().split("\n")

result = []
supply = False
layer = None
split = 0
for line in lines:
    stripped = line.strip()
    if stripped.startswith("PIN "):
        supply = False
    if stripped in ("USE POWER ;", "USE GROUND ;"):
        supply = True
    if stripped.startswith("LAYER "):
        layer = stripped.split()[1]
    match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if supply and match and layer == "M6":
        indent = match.group(1)
        x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
        count = max(1, round((x2 - x1) / segment))
        step = (x2 - x1) / count
        for index in range(count):
            left = x1 + index * step
            right = x2 if index == count - 1 else x1 + (index + 1) * step
            result.append(f"{indent}RECT  {left:.3f} {y1:.3f} {right:.3f} {y2:.3f} ;")
        split += 1
        continue
    result.append(line)

if split == 0:
    sys.exit("split_pins: no M6 supply rectangle found")
with open(out, "w") as handle:
    handle.write("\n".join(result))
print(f"split_pins: {split} supply straps cut into segments of about {segment} um")
