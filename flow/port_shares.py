#!/usr/bin/env python3
"""Slice port shares from flat timing of both routed levels (port_shares.tcl's output).

usage: port_shares.py PINS PERIOD_PS

For each port group (a bus or a single pin) the top's side is its slowest pin's, and the room that the
slice's slowest pin leaves is the least, over the group's pins, of the top's side plus the flat slack.
Where the top's side fits inside that room, the share is the middle of the two, rounded to 0.01, so
each level keeps half of the group's flat slack. Where it does not (the top's slowest pin and the
slice's slowest pin are different bits), the share leaves the slice's slowest pin 10 ps, rounded down
to 0.01, and flat timing covers the rest.
"""
import math
import sys

SLICE_KEEPS_PS = 10.0


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    path, period = arguments[0], float(arguments[1])
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"port_shares: {path} line {number} unread: {line.rstrip()}")
            direction, pin, side, _, _, slack = fields
            group = pin.split("[")[0]
            top, room = float(side), float(side) + float(slack)
            entry = groups.setdefault((direction, group), {"top": top, "room": room, "pins": 0})
            entry["top"] = max(entry["top"], top)
            entry["room"] = min(entry["room"], room)
            entry["pins"] += 1
    if not groups:
        raise SystemExit(f"port_shares: no pins in {path}")
    print(f"{'direction':9s} {'group':15s} {'pins':>4s} {'top side':>9s} {'slice room':>10s}  share  rule")
    for (direction, group), entry in sorted(groups.items(), key=lambda item: item[0][1]):
        top, room = entry["top"], entry["room"]
        if top <= room:
            share, rule = float(f"{(top + room) / 2 / period:.2f}"), "middle"
        else:
            share, rule = math.floor((room - SLICE_KEEPS_PS) / period * 100) / 100, "slice keeps 10 ps"
        print(f"{direction:9s} {group:15s} {entry['pins']:4d} {top:7.1f}ps {room:8.1f}ps  {share:.2f}  {rule}")


if __name__ == "__main__":
    main(sys.argv[1:])
