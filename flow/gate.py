"""Fail a level's flow run on router violations or negative slack that signoff/pending does not list.

Usage: gate.py LEVEL REPORTS PENDING
REPORTS holds final_slow.txt and final_fast.txt (the final stage's worst paths at each corner) and
final_drc.rpt (the router's check of the final database).
"""
import os
import re
import sys

level, reports, pending_path = sys.argv[1:4]


def listed(key):
    with open(pending_path) as handle:
        return any(line.split()[:1] == [key] for line in handle if line.strip())


failures = []
notes = []

# SLACK
# Each report lists the worst paths of every group, for setup (max) and for hold (min).
for corner in ("slow", "fast"):
    path = os.path.join(reports, f"final_{corner}.txt")
    if not os.path.isfile(path):
        failures.append(f"{path} is missing")
        continue
    worst = {}
    for block in open(path).read().split("Startpoint: ")[1:]:
        kind = re.search(r"Path Type: (max|min)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not kind or not slack:
            failures.append(f"{path}: a path without its type or slack")
            break
        check = "setup" if kind.group(1) == "max" else "hold"
        worst[check] = min(worst.get(check, float("inf")), float(slack.group(1)))
    for check in ("setup", "hold"):
        if check not in worst:
            failures.append(f"{path}: no {check} path")
            continue
        notes.append(f"{corner} {check} worst {worst[check]:.2f} ps")
        if worst[check] < 0 and not listed(f"{level}:slack"):
            failures.append(f"{corner} {check} slack {worst[check]:.2f} ps, not listed as {level}:slack")

# ROUTER VIOLATIONS
path = os.path.join(reports, "final_drc.rpt")
if not os.path.isfile(path):
    failures.append(f"{path} is missing")
else:
    text = open(path).read()
    markers = sum(1 for line in text.split("\n") if line.startswith("violation type"))
    notes.append(f"router violations {markers}")
    if text.strip() and not markers:
        failures.append(f"{path}: unparsed report")
    if markers and not listed(f"{level}:routing"):
        failures.append(f"{markers} router violations, not listed as {level}:routing")

for note in notes:
    print(f"gate {level}: {note}")
for failure in failures:
    print(f"gate {level}: FAIL {failure}")
print(f"gate {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
