Top layouts after the status, reset and stream-output mends
===========================================================

Three faults of ``pme_top``'s own logic were mended in the base RTL and in the
final revision's patch (commit a8308e5), so the three tops were laid out again
from their floorplans: ``pme_top``, ``pme_top_final`` and ``pme_top_1500``.
The slices' RTL did not change, and the three slices rebuilt with the DEF MD5s
of their signed-off layouts (base ``2be6780937973140a70225559d9225e5``, final
``9e9b6e045c0ea8ce38c280a662aacc01``, speed grade
``d5ff96ca7c20e728c09c3b33c269999e``).

The mends
---------

- The status word carried busy clear one ``clk`` cycle before the job's
  CYCLES, exponents and JOBS were taken. It now shows busy and the flush phase
  until the figures are taken (``rtl/pme_seq.v``). The bench's ``status_end``
  failed before the mend at job 8 in the base (STATUS 0x18, then JOBS 8,
  CYCLES 10463, expected 9 and 10462) and at job 11 in the final revision.
- The register file owed a settings command after any APB reset, unless the
  core reset was still seen when the APB reset ended. It now owes none once a
  core reset has been seen during the APB reset (``rtl/pme_apb_regs.v``).
  ``reset_order`` failed before the mend: a SIZE write in the first access
  after ``presetn`` rose 4 ``pclk`` cycles after ``rst_n`` was refused with
  ``apb_pslverr``.
- ``gin_ready`` and ``pout_valid`` were gated by the ``rst_n`` pin. Each is now
  gated by a ``clk`` register of the synchronized reset beside its pin
  (``ready_reset`` in ``u_gin``, ``valid_reset`` in ``u_pout``), so both fall
  after the third ``clk`` edge of a core reset. ``reset_stream`` failed before
  the mend: both outputs fell 0.035 ns after ``rst_n``, between edges. The
  ``rst_n`` bound in ``constraints/pme_top.sdc`` is now one core period to
  the synchronizer, its only load; routed, that path has 395 ps to spare at
  SS.

The three tests share one bench run (``+test=status_end,reset_order,reset_stream``),
because the sign-off command allows at most 12 bench runs and the final
revision already had 12; in the final revision they follow ``scaling`` in its
run.

First layout
------------

The base top passed its gate. The final top and the speed grade missed setup
at SS by 160.4 and 149.7 ps, all on the slice-to-FIFO merge
(``u_slice_0/pout_data[248]`` to ``u_pout.west_data[248]``, five hold buffers
on the D pin)::

    gate pme_top_final: FAIL slow setup slack -160.36 ps, not listed as pme_top_final:slack
    gate pme_top_1500: FAIL slow setup slack -149.70 ps, not listed as pme_top_1500:slack

The hold buffers were not the cause. At the tree stage that endpoint had
+40.3 ps of hold at FF, and on the routed final top +93.7 ps with the buffers.
The setup repair after the tree had stopped early. Its log gave the worst end
as ``u_reset_sync.slice_rst_n[7]`` to ``u_slice_7/rst_n`` at -121.5 ps, took
the target as out of reach and left 362 ends missing, which hold repair then
padded. Global placement had left the reset registers of slices 3 and 7 at
the synchronizer, about x = 357 um, where the base's run had put them beside
their slices' pins at x = 675 um. Each register's net has two pins, so the
placer is free to put it anywhere between the synchronizer and the slice,
and the new reset fan-out to the stream units changed where it stopped.

Fix
---

Each slice's reset register is now held in a region beside its slice's
``rst_n`` pin (``flow/top/global.tcl``). A first try with regions 20 um wide
over the strip's height stopped in legalization (``DPL-0036``, 843 cells):
the detail stage adds to a region every repair buffer that stands inside it,
and over the strip's full height that was far more than a region holds. The
regions are now 20 x 2.7 um at the pin.

=================  ====================  ====================
gate, SS / FF      first layout          with reset regions
=================  ====================  ====================
``pme_top``        +20.6 / +10.6 ps      +15.8 / +11.2 ps
``pme_top_final``  -160.4 / +11.7 ps     +24.2 / +11.7 ps
``pme_top_1500``   -149.7 / +10.4 ps     +13.8 / +10.4 ps
=================  ====================  ====================

The figures are the flow's own at its last stage (``make gate-top`` and its
final and speed-grade forms), each with no router violation. A rebuild of
the base top from its slice gave the same DEF MD5
(``ca2c71cf3b799fa5877e4dc7f0dbabc9``).

Flat timing and the port hold ECO
---------------------------------

``make own-checks`` on that base top failed flat timing on hold::

    flat-timing: FAIL, worst setup slack 13.5 ps (func slow, TNS 0.0), worst hold slack -4.0 ps (func fast, TNS -4.0), ...

The path is ``u_gin.ready_q`` to ``gin_ready``, through the mended gate (a
NOR2 of two register outputs, 12.0 ps at FF). The top's own figure for that
output was +24.6 ps, because its port budget counts from the top's own
registers, while over both levels the slices' registers set it. The final
revision and the speed grade already had a port hold ECO for that gap; the
base had none, so the stage moved from the final revision's make file into
the base's (commit 5094c78). Two faults of the ECO then showed:

- A delay set in the ECO counts from a mean arrival 10.3 ps from the
  constraints' own, so ``gin_ready`` was held by 18.3 of its 28.6 ps and
  flat timing still read -4.0 ps. Each held output is now read again and
  moved by the rest (commit 7db82a2).
- Held exactly, all 258 outputs stood at narrow hold margins, which the
  repair padded with delay cells (an HB1xp67 of 112.8 ps at SS on
  ``pout_data[30]``), and flat setup fell to -8.9 ps (TNS -89.3 ps) while
  flat hold rose to +5.9 ps. Only the outputs that flat timing reads under
  the 4 ps hold margin are now held (commit 192cf14): ``gin_ready`` alone in
  the base, 254 outputs in the final revision, none in the speed grade's
  stage before its own port ECO.

================  =====================  =====================
flat timing       setup, func SS         hold, func FF
================  =====================  =====================
no port ECO       +13.5 ps               -4.0 ps
every output      -8.9 ps                +5.9 ps
under the margin  +13.3 ps               +5.9 ps
================  =====================  =====================

The base's other own checks passed on the last layout (scan shift, four-state
run, clock tree at 613.9 ps insertion and 45.5 ps skew, utilization, SLVT
share 21.8% at the top, idle power 1.7% as an estimate).

The final top's flat timing
---------------------------

The final revision already held its outputs by the port hold ECO. On its new
layout flat timing read 232 of its 258 core-clock outputs below zero before
the ECO (down to -11.7 ps at ``pout_data[148]``), against none in the base but
``gin_ready``. Neither form of the ECO closes it::

    first step alone:   flat-timing: FAIL, worst setup slack 3.0 ps (func slow, TNS 0.0), worst hold slack -12.0 ps (func fast, TNS -1267.3), ...
    held exactly:       flat-timing: FAIL, worst setup slack -5.4 ps (func slow, TNS -123.0), worst hold slack 4.3 ps (func fast, TNS 0.0), ...

Held exactly, 254 outputs are held by up to 59.8 ps, and the repair's delay
cells (an HB4xp67 of 106.4 ps at SS on ``pout_data[242]``) take the outputs'
flat setup. The cause was the top's register branch line (150 um), tuned on
the layout before the mends: on the new placement it left the top's registers
18.0 ps (SS) and 17.1 ps (FF) before the slices'. At 160 um they sit 7.8 and
5.1 ps after them, the ECO holds 21 outputs by at most 25.8 ps, and
``make own-checks-final`` passes every check, flat timing at +3.0 ps setup
(inside the final slice) and +4.2 ps hold (run record *Final top clock line*,
After the RTL mends, runs line_150_m to line_185_m).

Sign-off
--------

Whole runs in one build folder. Up to mends_top_record_2 they ran one at a
time, with other layouts, own checks and a local CI run beside them; from
mends_top_record_3 on, two ran at once where memory allowed, and each item
says what ran beside it:

- mends_slice_release_1 (``make signoff-slice``, 30 minutes): SIGNOFF PASS at
  ``pme_slice``, 29 passed, the figures equal to the record (setup +2.0 ps,
  hold +5.3 ps, IR drop 0.51%, mutants 26 of 30 and 18 of 20).
- mends_final_slice_release_1 (``make signoff-slice-final``, 52 minutes):
  SIGNOFF PASS at ``pme_slice_final``, 30 passed.
- mends_top_record_1 (``make signoff-top SIGNOFF_BARS=--record``): stopped
  after ``crossings`` failed on the separate entry for presetn's gate on
  ``apb_pready`` ("matches no crossing that an earlier entry has not taken");
  the reason now stands in the reset entry.
- mends_top_record_2: stopped at the landing after 90 minutes. Passed:
  design, structure, bench (16 items), coverage, equivalence, rtl, gate-level
  simulation (24), grid, macros, power, IR drop, LVS and DRC. Open: the
  control draw of mutants, 13 of 20, with mutant 105 proved equivalent and
  mutant 110 a survivor (``rtl/pme_lane.v:207``, ``stage1_issues`` stuck at
  1), which the local CI run at commit 25207b6 did not draw, since its proof
  of 105 was cut off and 105 stayed a survivor there. Not reached: crossings,
  slack, clocks, electrical and the rest. ``pme_top`` is not signed off.
- mends_top_record_3 (``signoff run signoff/pme_top.toml --record``, 110
  minutes, alone on the machine for its first 25 minutes, then beside the
  final top's layout runs and own checks): SIGNOFF OPEN at ``pme_top``, 28
  passed, open: mutants. Setup +15.9 ps at SS (``pout_ready`` to a FIFO
  clock gate's enable), hold +9.8 ps at FF (``pout_ready`` to
  ``u_pout.out_valid``), output hold +54.1 ps at FF, IR drop 1.13%, clock
  slew 40.9 ps at TT, crossings 10 of 10 with the narrowed reset entry. The
  draw over all modules passed at 26 of 30; the control draw read 13 of 20:
  mutant 105 was proved equivalent and its replacement, mutant 110, was
  undecided at the proof's CPU limit (70 s of its search) and not caught by
  the bench. ``signoff/pending`` gives the reason (a ``tool:`` row), and the
  figures are in ``runs/signoff.csv``.
- mends_final_top_record_1 (``signoff run signoff/pme_top_final.toml
  --record -j 10``, 112 minutes, on the final top with the 160 um line, beside
  the base top's run for its first 27 minutes and the speed grade's slice and
  top runs later): SIGNOFF PASS at ``pme_top_final``, 30 passed. Setup
  +16.2 ps at SS (``u_slice_3/pout_data[206]`` into ``u_pout.east_data``),
  hold +10.1 ps at FF (``pout_ready`` to ``u_pout.skid_select[3]``), output
  hold +51.9 ps at FF, IR drop 1.25%, clock slew 48.5 ps at TT, port skew
  7.8 ps, mutants 26 of 30 and 14 of 20 (the control draw on its bar, one
  mutant proved equivalent), the pins, pin order and outline frozen.
- mends_slice_1500_release_1 (``signoff run signoff/pme_slice_1500.toml
  --release -j 6``, 57 minutes, beside the final top's run): SIGNOFF PASS at
  ``pme_slice_1500``, 30 passed, the record's figures (setup +0.1 ps at
  ``seq_cmd[10]``, hold +4.1 ps, IR drop 0.57%, mutants 26 of 30 and 18 of
  20).
- mends_top_1500_record_1 (``signoff run signoff/pme_top_1500.toml --record
  -j 10``, 115 minutes, beside the final top's run for its first 14 minutes,
  paused 8.5 minutes by a memory guard while both ran, and beside a local CI
  run for its last 54): SIGNOFF OPEN at ``pme_top_1500``, 29 passed, open:
  mutants. Setup +4.0 ps at SS (``u_gin.slice_valid[3]`` to
  ``u_slice_3/gin_valid``), hold +3.3 ps at FF (``pout_ready`` to
  ``u_pout.skid_select[2]``), output hold +63.0 ps at FF, IR drop 1.35%,
  clock slew 24.3 ps at TT, port skew 21.3 ps (limit 33.3 ps). The control
  draw read 13 of 20 exactly as the base's: 105 proved equivalent, 110
  undecided and not caught; its ``tool:`` row in ``signoff/pending`` gives
  the reason (the run quoted the row's text before ``make lane-slots`` was
  added).
