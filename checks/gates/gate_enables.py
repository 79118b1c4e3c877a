#!/usr/bin/env python3
import glob
import json
import pathlib
import subprocess
import sys

# ARGUMENTS
if len(sys.argv) != 5:
    sys.exit("usage: gate_enables.py DESIGN_JSON WATCHER OUT_DIR THREADS")
design = json.loads(pathlib.Path(sys.argv[1]).read_text())
watcher = sys.argv[2]
out = pathlib.Path(sys.argv[3])
threads = sys.argv[4]
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]

# BUILD
out.mkdir(parents=True, exist_ok=True)
sources = sorted(glob.glob("tb/models/*.v")) + design["files"] + bench["files"] + [watcher]
build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
         "--x-initial", "unique", "--x-assign", "unique",
         "--top-module", bench["top"], "-j", threads, "--Mdir", str(out / "obj"), "-o", "bench"] + sources
with open(out / "build.log", "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        print(f"gate-enables: FAIL, the bench did not build, see {out / 'build.log'}")
        sys.exit(1)

# RUNS
# Each of sign-off's runs again, with the watcher judging every clock gate's enable.
failed = 0
for plusargs in bench["plusargs"]:
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    command = [str(out / "obj" / "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        lines = result.stdout.splitlines()
    except subprocess.TimeoutExpired:
        result = None
        lines = ["timed out after 300 s"]
    (out / f"run.{name}.log").write_text("\n".join(lines) + "\n")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    gates = [line for line in lines if line.startswith("gate-enables: PASS") or line.startswith("gate-enables: FAIL")]
    first = next((line for line in lines if line.startswith("gate-enables: ") and line not in gates), None)
    if result is None or result.returncode != 0 or verdicts != ["BENCH PASS"] or len(gates) != 1 or "PASS" not in gates[0]:
        failed += 1
        reason = first or (gates[-1] if gates else verdicts[-1] if verdicts else lines[-1] if lines else "no output")
        print(f"  {name}: FAIL {reason}")
    else:
        print(f"  {name}: PASS, {gates[0][len('gate-enables: PASS, '):]}")

runs = len(bench["plusargs"])
print(f"gate-enables: {'PASS' if failed == 0 else 'FAIL'}, {runs - failed} of {runs} runs")
sys.exit(1 if failed else 0)
