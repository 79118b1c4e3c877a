Release 1.1, one clean run
==========================

A fresh clone of main at commit a798c71, with an empty build folder (a link
to a new, empty folder outside the checkout) and an empty HOME, ran ``make
release-1.1``, then ``make handoff`` and ``make image-1500``. It started at
02:16 and ``make release-1.1`` ended with exit status 0 after 1 hour 51
minutes (6,649 s); the hand-off and the pictures took 2 more minutes
(6,802 s in all). Nothing outside the run used the machine while it ran.

``make release-1.1`` (``flow/speed.mk``) lays out and merges release 1.0's
four levels, checks their DEF and GDS files against ``runs/release_1_0.md5``
and signs off again any level that moved; then it builds the speed grade's
levels to GDS, runs the slice's whole sign-off beside the top's layout, the
speed grade's own checks and the clock-gate enable check, and last the top's
whole sign-off alone, each under the release bars (``--release``).

Release 1.0's levels
--------------------

All eight files had release 1.0's MD5s, so no level was signed off again::

    build/pme_slice/final.def: OK
    build/pme_top/final.def: OK
    build/final/pme_slice/final.def: OK
    build/final/pme_top/final.def: OK
    build/pme_slice/final.gds: OK
    build/pme_top/final.gds: OK
    build/final/pme_slice/final.gds: OK
    build/final/pme_top/final.gds: OK

``runs/release_1_0.md5`` came from a fresh clone of release 1.0's commit
c1e1c3b, laid out and merged again before this run: its four DEFs equal those
of release 1.0's clean run (run record *Release 1.0, one clean run*), which
did not record GDS hashes. The list check was seen to fail on a changed hash
(one digit of the base slice's DEF line: ``build/pme_slice/final.def:
FAILED``, exit 1), and the step that maps a moved file to its level's
sign-off matched nothing until its ``sed`` delimiter was changed (commit
2d79e7b).

The speed grade's layouts came out as in the working tree: slice DEF
``d5ff96ca7c20e728c09c3b33c269999e`` (as signed off in slice_1500_signoff_2),
top DEF ``de4d8cdeab7f95c6c82192099fe7b26e`` (as in top_1500_signoff_3), and
GDS ``1ce5e85f76251b1de91ae39611f88230`` and
``326a9db1ab4c3b86ad9c6e468447e875``.

Release verdicts
----------------

==============  ====================  =========================================================
level           run                   verdict
==============  ====================  =========================================================
pme_slice_1500  slice_1500_release_2  SIGNOFF PASS, 29 passed, record 19 of 19
pme_top_1500    top_1500_release_1    SIGNOFF PASS, 30 passed, levels and record 20 of 20,
                                      about an hour
==============  ====================  =========================================================

The lock check had nothing to compare from the clone's folder and was not
applicable in both runs; ``signoff lock`` in the working tree passed (7 locked
files unchanged, no pending row off the locked list).

::

    SIGNOFF PASS pme_slice_1500: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    slack setup/func/SS 0.000141 ns (at least 0), seq_cmd[10] to cmd_q[10]$_DFFE_PP_/D
    slack output_setup/func/SS 0.050724 ns, u_xbar.xb_out_data[60]$_DFFE_PP_/QN to xb_out_data[60]
    slack hold/func/FF 0.004111 ns (at least 0), u_xbar.pout_data[220]$_DFFE_PP_/QN to u_xbar.g_channel[1].rdata1_q[35]$_DFFE_PP_/SI
    ir drop/VDD 0.572 % (at most 0.8), 4 mV at sram_clock_3 (94.392, 83.43)
    clocks slew/func/TT 46.65 ps (at most 60); 0 of 11869 pins over
    mutants all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    coverage lines 100 % (762 of 762), branches 100 % (294 of 294)

    SIGNOFF PASS pme_top_1500: 30 passed; not applicable: lock, antenna, rebuilt, faults
    slack setup/func/SS 0.018012 ns (at least 0), gin_data[134] to u_gin.chain_data[0][134]$_DFFE_PP_/D
    slack output_setup/func/SS 0.074433 ns, u_pout.out_data[136]$_DFFE_PP_/QN to pout_data[136]
    slack hold/func/FF 0.000551 ns (at least 0), pout_ready to u_pout.skid_select[0]$_DFF_P_/D
    slack output_hold/func/FF 0.074648 ns, u_pout.out_data[62]$_DFFE_PP_/QN to pout_data[62]
    ir drop/VSS 1.4706 % (at most 2.2), 10.3 mV at clock_root (400.842, 261.9)
    clocks slew/func/TT 26.345 ps (at most 60); port_skew/func/SS/clk 21.4 ps (at most 33.3)
    mutants all 86.667 % (at least 85), 26 of 30 caught; control 70 % (at least 70), 14 of 20 caught
    levels pme_slice: .../signoff/pme_slice_1500/report.json says PASS
    record setup_slack_ns 0.018012, recorded as 0.018012 (within 0.0133)

Own checks
----------

=============  =================================================================================
check          speed grade (``make own-checks-1500``, ``make gate-enables``)
=============  =================================================================================
scan-shift     PASS, slice 2 chains, top 19 chains, all 105,062 flops
xcheck         PASS, 2,261 core and 161 APB cycles after reset, none unknown
flat-timing    PASS, +0.2 ps setup (func, slow), +3.8 ps hold (func, fast), 6 sessions
clock-tree     PASS, 616.4 ps insertion, 56.6 ps skew (func, slow)
utilization    PASS, 59.1% start, 65.4% end, channels 10.10 um
slvt-share     PASS, slice 10.4%, top 22.8%, both levels 11.6%
idle-power     PASS, 1.7% (5.01 of 296.22 mW), 204 of 204 root gates at 0.666 ns, estimate
places         PASS, SRAMs, slices, pins, die and supply wires as in the base
gate-enables   PASS, 11 of 11 runs (the RTL is the base's)
=============  =================================================================================

Hand-off
--------

``make handoff`` in the same clone built and checked every view of the three
revisions in 131 s::

    handoff build/handoff/base: PASS, 46 of 46 checks
    handoff build/handoff/final: PASS, 46 of 46 checks
    handoff build/handoff/1500: PASS, 46 of 46 checks

``make image-1500`` drew the speed grade's pictures from the run's DEFs; the
slice's equals the committed one byte for byte, and the top's, redrawn from
the layout with the port ECO, replaced it.

The final top's record
----------------------

The release run above writes no figures, so the ``pme_top_final`` rows of
``runs/signoff.csv`` were refreshed afterwards in the working tree at commit
4fe23fd (documents, records and a picture only since a798c71), on layouts
whose eight DEF and GDS files had release 1.0's MD5s
(``runs/release_1_0.md5``).

- final_top_record_1 (``make signoff-top-final SIGNOFF_BARS=--record``, 60
  minutes) gave SIGNOFF FAIL at ``pme_top_final``: 29 passed and ``levels``
  failed, "pme_slice: no run of its own has judged this GDS". The tree's
  final slice sign-off had judged an earlier merge of the slice GDS; the GDS
  had since been merged again (to release 1.0's MD5), and the top's power
  then left the slices out (11.257 mW in place of about 1,207). Its rows
  were not kept (``runs/signoff.csv`` was restored).
- From an empty build folder, the flow's make targets laid out and merged
  the four levels again (all eight MD5s equal to release 1.0's), then
  ``make signoff-slice-final`` (final_slice_release_3, 36 minutes) and, after
  it, ``make signoff-top-final SIGNOFF_BARS=--record`` (final_top_signoff_2,
  2 hours 5 minutes, 21.7 GB peak)::

    SIGNOFF PASS pme_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    slack setup/func/SS 0.009096 ns (at least 0), g_lane[0].u_lane.u_cmul.imag_one[3]$_DFF_P_/QN to g_lane[0].u_lane.u_cmul.re_im_sum[23]$_DFF_P_/D
    slack hold/func/FF 0.003064 ns (at least 0), xb_in_data[14] to xb_in_data_q[14]$_DFFE_PP_/D

    SIGNOFF PASS pme_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    slack setup/func/SS 0.029615 ns (at least 0), pout_ready to u_pout.skid_select[3]$_DFF_P_/D
    slack hold/func/FF 0.010137 ns (at least 0), u_pout.out_data[193]$_DFFE_PP_/QN to u_pout.skid_data[193]$_DFFE_PP_/SI
    ir drop/VSS 1.2253 % (at most 2.2), 8.58 mV at clock_root (400.788, 261.9)
    clocks port_skew/func/SS/clk 0.012824 ns (at most 0.03545); slew/func/TT 32.397 ps (at most 60)
    levels pme_slice build/signoff/pme_slice_final/report.json says PASS
    power total 1207 mW on the run test=workload, mode func, corner TT
    record 18 figures were written to runs/signoff.csv, not compared

  The rows changed in setup slack (0.04162 to 0.029615 ns), hold slack
  (0.009886 to 0.010137 ns), cell area (7,401.23 to 7,389.99 um2), wire
  length (1.38447e6 to 1.38896e6 um) and power (1,207.01 to 1,206.88 mW,
  an estimate on the SRAMs' typical-only view); the rest stayed. Setup,
  hold, cell area and wire length equal final_top_release_2's (run record
  *Release 1.0, one clean run*), whose layout this is.

A top's ``levels`` check needs a sign-off of its slice in the same build
folder on the GDS file that the top merges: a merge written after that
sign-off is not taken.

What is open
------------

- The SRAM clock lead at FF is 23.8 ps against the plan's 45 ps, with SRAM
  input hold met by 19.9 ps or more (run record *Speed grade closure*,
  Clock).
- Thin but met: the slice's setup (+0.1 ps), the top's hold at FF (+0.6 ps)
  and flat timing's ``gin_data`` setup (+0.2 ps).
- Power figures rest on the SRAMs' typical-only view and are estimates; the
  SRAM has no layout in the kit and stays an empty cell in the GDS files.
