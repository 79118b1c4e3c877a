import re
import sys
from collections import defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: pins.py FINAL.def OUT.pins")
definition, out = sys.argv[1], sys.argv[2]
text = open(definition).read()

units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x_low, y_low, x_high, y_high = (float(value) / units for value in
                                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
start = text.find("\nPINS ")
end = text.find("\nEND PINS")
if start < 0 or end < 0:
    sys.exit(f"pins: {definition} has no PINS section")


def edge(x, y):
    gaps = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    return min(gaps, key=gaps.get)


def touched(left, bottom, right, top):
    sides = {"west": left - x_low, "east": x_high - right, "south": bottom - y_low, "north": y_high - top}
    return {side for side, gap in sides.items() if gap < 0.5}


# PINS BY PORT
# A bus is one row: its bits' edges, layers and the span that they take along the edge.
ports = defaultdict(lambda: {"direction": "", "bits": 0, "edges": set(), "layers": set(), "along": []})
supplies = defaultdict(lambda: {"layers": set(), "edges": set(), "shapes": 0})
for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
    name = entry.split()[0]
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
    use = re.search(r"\+ USE (\w+)", entry)
    layers = re.findall(r"\+ LAYER (\w+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
    if not place or not layers:
        sys.exit(f"pins: {name} has no placed shape")
    x, y = (float(value) / units for value in place.groups())
    if use and use.group(1) in ("POWER", "GROUND"):
        supply = supplies[name]
        supply["layers"].update(layers)
        supply["shapes"] += len(layers)
        for left, bottom, right, top in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            supply["edges"].update(touched(x + float(left) / units, y + float(bottom) / units,
                                           x + float(right) / units, y + float(top) / units))
        continue
    port = ports[re.sub(r"\[\d+\]$", "", name)]
    port["direction"] = {"input": "in", "output": "out"}.get(direction, direction)
    port["bits"] += 1
    port["edges"].add(edge(x, y))
    port["layers"].update(layers)
    port["along"].append(x if edge(x, y) in ("north", "south") else y)

with open(out, "w") as handle:
    handle.write(f"design {design}\n")
    handle.write(f"die {x_high - x_low:.3f} {y_high - y_low:.3f}\n")
    handle.write(f"{'port':<16} {'dir':<5} {'bits':>5}  {'edge':<12} {'layers':<12} {'from um':>9} {'to um':>9}\n")
    for name in sorted(ports, key=lambda name: (sorted(ports[name]["edges"]), min(ports[name]["along"]))):
        port = ports[name]
        handle.write(f"{name:<16} {port['direction']:<5} {port['bits']:>5}  {','.join(sorted(port['edges'])):<12} "
                     f"{','.join(sorted(port['layers'])):<12} {min(port['along']):>9.3f} {max(port['along']):>9.3f}\n")
    for name in sorted(supplies):
        supply = supplies[name]
        handle.write(f"{name:<16} {'pg':<5} {supply['shapes']:>5}  {','.join(sorted(supply['edges'])) or 'area':<12} "
                     f"{','.join(sorted(supply['layers'])):<12}\n")
print(f"pins: {out}, {sum(port['bits'] for port in ports.values())} signal pins of {design}")
