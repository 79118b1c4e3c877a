#!/usr/bin/env python3
"""Worst setup slack and count of failing endpoints by path class, from endpoint_slack.tcl's output.

usage: path_classes.py LEVEL FILE [FILE ...]   (LEVEL is slice or top; one column per file)
"""
import re
import sys

# The first class whose rule matches a path's start and end names takes it.
def is_port(name):
    return "/" not in name and "." not in name.split("[")[0]


CLASSES = {
    "slice": [
        ("clock-gate enables", lambda s, e: re.search(r"clockgate|u_icg", e)),
        ("slice ports", lambda s, e: is_port(s) or is_port(e)),
        ("SRAM read", lambda s, e: ".u_sram" in s),
        ("SRAM write", lambda s, e: ".u_sram" in e),
        ("lane multiplier", lambda s, e: ".u_cmul." in e),
        ("write-back delay", lambda s, e: "g_write_delay" in e),
        ("bank crossbar", lambda s, e: e.startswith("u_xbar.")),
        ("lane, other", lambda s, e: ".u_lane." in e),
        ("spectral", lambda s, e: "u_spectral" in e),
        ("scheduler", lambda s, e: "u_sched" in e),
        ("other", lambda s, e: True),
    ],
    "top": [
        ("clock-gate enables, pout_ready", lambda s, e: s == "pout_ready" and re.search(r"clockgate|u_icg", e)),
        ("clock-gate enables, other", lambda s, e: re.search(r"clockgate|u_icg", e)),
        ("pout_ready, other", lambda s, e: s == "pout_ready"),
        ("merge chain (slice to u_pout)", lambda s, e: s.startswith("u_slice_") and "u_pout." in e),
        ("into the slices", lambda s, e: e.startswith("u_slice_")),
        ("crossbar", lambda s, e: "u_xbar." in e or "u_xbar." in s),
        ("output ports", lambda s, e: is_port(e)),
        ("input ports", lambda s, e: is_port(s)),
        ("grid-in", lambda s, e: "u_gin." in e),
        ("other", lambda s, e: True),
    ],
}


def read(path, level):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"path_classes: {path} line {number} unread: {line.rstrip()}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            for name, rule in CLASSES[level]:
                if rule(start, end):
                    worst, failing = found.get(name, (None, 0))
                    found[name] = (slack if worst is None else min(worst, slack), failing + (slack < 0))
                    break
    return found


def main(arguments):
    if len(arguments) < 2 or arguments[0] not in CLASSES:
        raise SystemExit(__doc__)
    level, paths = arguments[0], arguments[1:]
    tables = [read(path, level) for path in paths]
    print(f"{'class':34s}" + "".join(f"{path.split('/')[-1]:>28s}" for path in paths))
    for name, _ in CLASSES[level]:
        cells = []
        for table in tables:
            if name in table:
                worst, failing = table[name]
                cells.append(f"{worst:9.1f} ps ({failing:5d} < 0)")
            else:
                cells.append(f"{'-':>24s}")
        print(f"{name:34s}" + "".join(f"{cell:>28s}" for cell in cells))


if __name__ == "__main__":
    main(sys.argv[1:])
