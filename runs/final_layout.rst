Final revision layout ECO
=========================

The final revision (block scaling) is laid out in ``build/final`` by
``make route-slice-final`` and ``make route-top-final`` (rules in
``eco/final/layout.mk``). Each level starts from the floorplan in the base's
routed DEF, taken out by ``flow/base_floorplan.py``: die, rows, tracks, every
signal pin's shapes and place, the SRAMs' or slices' places and orientations,
and every tap cell. The core is set from the committed outline (the slice's
``flow/slice/outline.tcl``; the die at the top). From there the base's own
stages run unchanged (grid, scan, placement, tree, routing, ECO), and one ECO
stage of the final revision's own follows the base's. The standard cells are
placed and routed anew in the kept floorplan, since the patch adds about 3,400
cells across all 16 lanes of each slice.

Starting utilization
--------------------

The final slice's synthesized netlist has 45,744 cells against the base's
42,314 (synthesis figures, SRAMs included) in the same core:

=========================================  ========  ========
measure                                    base      final
=========================================  ========  ========
placer's count at global placement         62.6%     66.0%
utilization check at the scan stage        58.5%     61.7%
utilization check on the routed slice      66.1%     68.7%
=========================================  ========  ========

The placer counts the cells against the rows left beside the SRAM halos, the
check against the core less the SRAMs. The placement density rises from 0.70
to 0.76 for the final slice (``FINAL_SLICE_DENSITY``).

Runs
----

Each run is the whole level from the first stage to the ECO, at the base's
thread counts (8 for the slice, 4 for the top). Slack is the flow's on its own
extraction (setup at SS, hold at FF), and flat timing is the project's check
of both routed levels together (``make own-checks-final``).

=============  =================================  ===========  ==========  ==============
run            change                             flow setup   flow hold   flat timing
=============  =================================  ===========  ==========  ==============
final_slice_1  base stages from the base plan     -9.47 ps     +6.35 ps
final_top_1    base stages on final_slice_1       +20.83 ps    +10.80 ps   +3.0 / -7.6 ps
final_slice_2  clock-gate ECO stage               +1.45 ps     +6.35 ps
final_top_2    port hold ECO, 15 ps               +37.89 ps    +11.75 ps   +3.0 / -18.2 ps
final_top_3    port hold ECO, 48 ps               +37.85 ps    +10.30 ps   +3.0 / +7.0 ps
=============  =================================  ===========  ==========  ==============

final_slice_1 met timing in sign-off (``--only slack,electrical,frozen``:
setup +0.96 ps at SS, hold +2.9 ps at FF, pins and outline frozen), and its
whole sign-off passed every check it reached before it was stopped for the
ECO below. Its flow missed by 9.47 ps, on the enables of the input register's
clock gates from ``gin_valid``: those gates sit near the tree's root and take
the clock about 110 ps before the register does, and the flow's port budget
here counts from a later register mean than sign-off's. Sign-off's worst
setup path was the same one. The repair can't move a routed gate across
threshold flavours, so ``flow/slice/final_eco.tcl`` takes the SLVT cell of the
same footprint for every clock gate whose enable keeps under 10 ps (five
gates), then repairs again; the registers behind them take their clock about 8
ps earlier, and the repair mended the paths into them.

Flat timing of final_top_1 missed hold by 7.6 ps at ``pout_data`` at FF (196
ps TNS), every failing path an output port of the top. A port's budget counts
from the mean register arrival, which in the flat netlist the slices' registers
set; the top's own flow takes the mean over its own registers. The final
slice moved its registers' mean later at FF than the top's tree followed.
``flow/top/final_eco.tcl`` holds the core clock's output ports (``gin_ready``,
``pout_data``, ``pout_valid``) by a further ``FINAL_PORT_HOLD`` ps against the
top's own mean and repairs hold there. At 15 ps (final_top_2) nothing was
added, since those ports already held 24 to 27 ps on their own, while flat
timing read them 37 to 43 ps worse, after the slice's ECO had moved the top's
placement and its clock line: -18.2 ps at ``gin_ready``. At 48 ps (final_top_3)
the stage added 278 hold buffers, and flat timing passes with +7.0 ps of hold.
The outputs' own setup at SS fell from about 104 to 37.9 ps, against the
budget of 355 ps.

The clock line's balance (run record Top register branch against the slices
across corners) was not tuned again for the final top: the port hold ECO mends the ports without it. Over both final levels
the clock tree check read 610.6 ps insertion at SS and 60.1 ps of skew
(base: 598.0 and 38.0 ps).

Floorplan kept
--------------

``make places-final`` holds every SRAM's place and orientation in the slice,
every slice's in the top, the die, every pin's shapes, layers and place, and
the supply nets' special wires to the base's routed DEFs; it passed on
final_slice_1 and final_top_1. Sign-off's ``frozen`` check (pins, pin order,
outline against the base's final DEF) passed at the slice on final_slice_1 and
at the top on final_top_1.
