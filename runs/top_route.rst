Top from the clock tree to sign-off
===================================

These runs take the placed top (runs/top_placement.rst) through the clock
tree, routing and the ECO stage to GDS, and then through the whole sign-off.
The slices come in as their hand-off views from the routed slice
(runs/slice_route.rst). The RTL is that of commit f3279e9. Each layout run
takes about three minutes from synthesis to GDS on four threads; a whole
sign-off of the top takes about 70 minutes.

First whole run
---------------

The first routed top (run top_signoff_1) failed on ten checks:

===================  ==========================================================
check                miss
===================  ==========================================================
structure            29 write-data bits of the APB not read (bits 31 to 3)
crossings            16 scan inputs passing to the slices' chains unlisted
lvs, drc             the merged GDS held an older slice than its library
electrical           470 ps slew on ``scan_mode``'s first buffer, 11 APB
                     inputs without a port buffer
slack                func setup -65.1 ps at SS (slice to output FIFO), shift
                     setup -6.1 ns from ``scan_en``
clocks               71.4 ps clock-pin slew at TT in the output FIFO (285 pins)
ir                   4.38% on VDD and 4.35% on VSS, against 2.2%
record               no row yet
===================  ==========================================================

Causes and fixes
----------------

Drop. The analysis draws a macro's current at the centre of each of its pin
shapes. The slice's abstract gave each M6 supply strap as one rectangle, so
all 148 mW of each slice entered the grid along its middle column, and 2 um of
M6 to the nearest M7 strap carried 6 mA. The hand-off LEF now gives each strap
as segments of one M7 pitch (4.32 um), which draws the same current along the
whole strap. The same layout then read 1.11% on VDD, and the next layout
1.10% on VDD and 1.21% on VSS (run top_ir_2), with the worst point at the
clock root in the strip::

    drop/VDD pass 1.1033 % (at most 2.2), 7.72 mV at clock_root (360.18, 261.63)

Hold buffers on setup paths. The failing setup paths carried three hold
buffers each (95 ps at SS), which hold repair had put in on global routes. On
those routes the output FIFO's gated branches read about 115 ps later at FF
than extraction gives, so the repair saw misses that sign-off does not: the
same path had +91 ps of hold at FF in sign-off. Hold repair now runs only on
extracted wires in the ECO stage, which put in 386 hold buffers on the final
layout.

Clock slew. The output FIFO's leaf buffers and gate copies stood 65 to 75 um
west of their registers, at the edge of the FIFO's placement guide, which the
legalizer keeps other cells out of. The guides are now removed before the
clock tree, once placement has used them. The register tree then came out
113 ps shorter below its root, and the flow's slack at SS before the ECO went
from -103 ps to +39 ps. Clusters of 16 registers within 35 um, built to 45 ps,
came first and brought the worst pin from 71.4 to 70.3 ps alone.

Ports. Setup repair had removed the buffers of 11 APB inputs. Every port's
buffer is now kept, and ``scan_mode``, which buffer insertion skips under case
analysis, gets its own.

Constraints and configuration. In shift mode the two clocks are bounded by
the 10 ns shift period, since ``scan_en`` is timed against both. The unread
write bits are listed under ``[[allow]]``, and the scan data into the slices
is a static crossing in function. The GDS was merged again from the current
slice.

Correlation. The ECO stage's extraction read the slice-to-FIFO paths 17 ps
better than sign-off's on the second layout (+7.3 ps against -10.0 ps), so the
ECO repairs setup to a 20 ps margin and global routing to 15 ps.

Results
-------

Each layout run below gives the flow's own slack after the ECO stage, on its
extraction, at SS for setup and FF for hold.

===========  ================================================  ==========  =========  ====================================
run          change                                            setup, SS   hold, FF   sign-off
===========  ================================================  ==========  =========  ====================================
top_route_1  first routed top                                  -83 ps      ..         top_signoff_1: FAIL on ten checks
top_route_2  segmented LEF, port buffers kept, 16-register     +7.3 ps     +5.3 ps    checks run alone: setup -10.0 ps,
             clusters, hold repair in the ECO stage                                   clock slew 70.3 ps, IR 1.21%
top_route_3  ECO setup margin 20 ps, global route 15 ps        +23.4 ps    +5.2 ps    not run
top_route_4  guides removed before the clock tree              +35.7 ps    +11.5 ps   top_signoff_2: PASS
===========  ================================================  ==========  =========  ====================================

The hold figure of top_route_1 was not kept. The whole run top_signoff_2 on
top_route_4 gave SIGNOFF PASS, with the slice's own whole run slice_signoff_2
(also PASS) beneath it::

    PASS  lvs          7 of 7 items passed, 1703 s
    PASS  electrical   13 of 13 items passed, 2515 s
    PASS  slack        36 of 36 items passed, 2522 s
    PASS  clocks       16 of 16 items passed, 3641 s
    PASS  ir           2 of 2 items passed, 4288 s
    PASS  routing      5 of 5 items passed, 4797 s
    PASS  drc          3 of 3 items passed, 5750 s
    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack setup/func/SS 0.040666 ns (at least 0), pout_ready to clone_1_clockgate__92/ENA
    slack hold/func/FF 0.010742 ns (at least 0), pout_ready to u_pout.skid_select[0]$_DFF_P_/D
    slack setup/shift/SS 1.1444 ns (at least 0), rst_n to u_reset_sync.u_sync_core.sync_stage1$_DFF_P_/D
    clocks slew/func/TT 25.487 ps (at most 60), u_pout.east_data[57]$_DFFE_PP_/CLK; 0 of 10110 pins over
    ir drop/VDD 1.0919 % (at most 2.2), 7.64 mV at clock_root (400.95, 261.63)
    ir drop/VSS 1.2311 % (at most 2.2), 8.62 mV at clock_root (400.95, 261.9)
    mutants all 86.667 % (at least 85), 26 of 30 caught
    mutants control 70 % (at least 70), 14 of 20 caught

    SIGNOFF PASS pme_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    mutants all 90 % (at least 85), 27 of 30 caught
    ir drop/VSS 0.50971 % (at most 0.8), 3.57 mV at sram_clock_9 (133.272, 137.16)

Sign-off's slack at SS came out 5 ps better than the flow's (+40.7 against
+35.7 ps), and hold at FF within 1 ps. The top's clock reaches its registers
at 566 ps at SS with 27.8 ps of skew among them (sign-off's clock figures).

Own checks on the same layouts
------------------------------

=============  ================================================================  ======
check          result                                                            state
=============  ================================================================  ======
clock-tree     insertion at most 596.5 ps (func slow), skew at most 51.4 ps      pass
flat-timing    setup +13.5 ps; hold -17.6 ps at 255 output ports at FF and TT    miss
scan-shift     19 chains at the top hold all 105,062 flops of both levels        pass
xcheck         no unknown control output in 2,261 core and 161 APB cycles        pass
utilization    slice 58.5% at floorplan, 66.1% at end; channels 10.10 um          pass
slvt-share     slice 10.0%, top 22.6%, both levels 11.2%                         pass
idle-power     4.80 mW idle against 282.50 mW at full load, 1.7% (estimate)      pass
=============  ================================================================  ======

The flat timing miss is at the top's output ports alone: every register
endpoint across the levels meets hold, the worst at +5.9 ps inside the
slices. In the flat netlist the ports' budgets count from the mean clock
arrival over both levels' registers, which the slices' registers, about 30 ps
later at FF than the top's own, set. The top's own sign-off measures the same
ports against its own registers and passes. Balancing the top's register tree
to the slices at the fast corner as well as the slow one would close it; that
was not tried in this revision.

Not checked here: antennas (the kit has no antenna rules), and the top's
drop with real SRAM current profiles, since the SRAM views are typical only.

