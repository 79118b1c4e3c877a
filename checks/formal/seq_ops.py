#!/usr/bin/env python3
"""Proof that the job sequencer issues only operations that a slice accepts.

usage: seq_ops.py SEQ_RTL SCHED_RTL OUT_DIR

Reads the slice's last accepted operation (OP_UNLOAD) from SCHED_RTL, proves the property of
checks/formal/pme_seq_ops.sv on SEQ_RTL with SymbiYosys (PDR), and prints one verdict line:
'seq-ops: PASS', or 'seq-ops: FAIL' with the reason. Anything but a proof is a failure: a bound
that can't be read, a counterexample, an undecided or timed-out proof, a missing tool.
"""
import pathlib
import re
import shutil
import subprocess
import sys

TIMEOUT_S = 600

if len(sys.argv) != 4:
    sys.exit("usage: seq_ops.py SEQ_RTL SCHED_RTL OUT_DIR")
seq_rtl = pathlib.Path(sys.argv[1]).resolve()
sched_rtl = pathlib.Path(sys.argv[2])
out = pathlib.Path(sys.argv[3])
harness = (pathlib.Path(__file__).parent / "pme_seq_ops.sv").resolve()


def fail(reason):
    print(f"seq-ops: FAIL, {reason}")
    sys.exit(1)


# THE SLICE'S BOUND
found = re.findall(r"localparam\s*\[3:0\]\s*OP_UNLOAD\s*=\s*4'd(\d+)\s*;", sched_rtl.read_text())
if len(found) != 1:
    fail(f"OP_UNLOAD of {sched_rtl} not read ({len(found)} definitions)")
op_last = int(found[0])

# PROOF
if shutil.which("sby") is None:
    fail("sby is not on PATH")
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
(out / "seq_ops.sby").write_text(f"""[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal {seq_rtl.name}
read_verilog -formal pme_seq_ops.sv
chparam -set OP_LAST {op_last} pme_seq_ops
prep -top pme_seq_ops

[files]
{seq_rtl}
{harness}
""")
try:
    result = subprocess.run(["sby", "-f", "seq_ops.sby"], cwd=out, capture_output=True, text=True,
                            timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"no answer within {TIMEOUT_S} s")
(out / "sby.log").write_text(result.stdout + result.stderr)
status = out / "seq_ops" / "status"
verdict = status.read_text().split()[0] if status.exists() and status.read_text().split() else "none"
if result.returncode == 0 and verdict == "PASS":
    print(f"seq-ops: PASS, every issued command's operation lies in 1 to {op_last} ({seq_rtl.name}, PDR)")
    sys.exit(0)
fail(f"proof status {verdict}, exit {result.returncode}; see {out / 'sby.log'}")
