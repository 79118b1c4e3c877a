#!/usr/bin/env python3
"""Proof that a butterfly lane builds each output word from slots that issued in valid cycles.

usage: lane_slots.py LANE_RTL OUT_DIR

Proves the properties of checks/formal/pme_lane_slots.sv on LANE_RTL (with the multiplier and the
quarter-wave table beside it in the same folder) with SymbiYosys (PDR), and prints one verdict line:
'lane-slots: PASS', or 'lane-slots: FAIL' with the reason. Anything but a proof is a failure: a
missing file or tool, a counterexample, an undecided or timed-out proof.
"""
import pathlib
import shutil
import subprocess
import sys

TIMEOUT_S = 600

if len(sys.argv) != 3:
    sys.exit("usage: lane_slots.py LANE_RTL OUT_DIR")
lane_rtl = pathlib.Path(sys.argv[1]).resolve()
out = pathlib.Path(sys.argv[2])
rtl_dir = pathlib.Path(__file__).resolve().parents[2] / "rtl"
others = [rtl_dir / "pme_cmul.v", rtl_dir / "pme_quarter_wave.v"]
harness = (pathlib.Path(__file__).parent / "pme_lane_slots.sv").resolve()


def fail(reason):
    print(f"lane-slots: FAIL, {reason}")
    sys.exit(1)


for path in [lane_rtl, harness] + others:
    if not path.is_file():
        fail(f"{path} is missing")
if shutil.which("sby") is None:
    fail("sby is not on PATH")
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
signals = " ".join(f"pme_lane/{name}" for name in
                   ("emit_p", "emit_product", "emit_q", "emit_word", "result_valid"))
files = "\n".join(str(path) for path in [lane_rtl] + others + [harness])
(out / "lane_slots.sby").write_text(f"""[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal {lane_rtl.name} pme_cmul.v pme_quarter_wave.v
hierarchy -top pme_lane
proc
expose {signals}
read_verilog -formal pme_lane_slots.sv
prep -top pme_lane_slots
setundef -zero -init

[files]
{files}
""")
try:
    result = subprocess.run(["sby", "-f", "lane_slots.sby"], cwd=out, capture_output=True, text=True,
                            timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"no answer within {TIMEOUT_S} s")
(out / "sby.log").write_text(result.stdout + result.stderr)
status = out / "lane_slots" / "status"
verdict = status.read_text().split()[0] if status.exists() and status.read_text().split() else "none"
if result.returncode == 0 and verdict == "PASS":
    print(f"lane-slots: PASS, every output word of the lane comes from slots issued in valid cycles "
          f"({lane_rtl.name}, PDR)")
    sys.exit(0)
fail(f"proof status {verdict}, exit {result.returncode}; see {out / 'sby.log'}")
