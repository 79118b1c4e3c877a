Idle power and sign-off's power
===============================

The idle-power check gave 282.5 mW of standard cells over the die at full
load, while sign-off gave 148.2 mW for the slice and 1,196.4 mW for the top on
the same workload. These runs find what each figure holds, rework the check
where it was weak, and run it again.

The top's database in ``build/pme_top`` had been rebuilt by later layout work
(its final DEF no longer matched top_signoff_2), so every run here reads the
layouts that sign-off judged. The slice's final database has the DEF of
slice_signoff_2. The top's database was read from top_signoff_2's own copy of
the final DEF, whose hash is that of the run's input. The check's outputs went
to their own folder::

    make idle-power CHECK_DIR=build/checks/idle CHECK_CPUS=4-7 \
        CHECK_SLICE_DB=build/checks/idle/layout/slice/final.odb \
        CHECK_TOP_DB=build/checks/idle/layout/top/final.odb

Runs
----

=================  ====================================================
run                what
=================  ====================================================
idle_power_1       the check as it stood, on the signed-off layouts
idle_power_2       the workload on the netlists over sign-off's window (the
                   whole run), power split by level from the timer's
                   per-instance report
idle_power_3       the reworked check, on the same layouts
=================  ====================================================

idle_power_1 gave the figures already in the documents::

    idle-power: PASS, idle 4.80 mW against 282.50 mW at full load, 1.7% (at most 15%), SRAMs aside, typical corner, 97.7% of pins annotated, parasitics slice extracted, top extracted

What each figure holds
----------------------

Sign-off's power check runs the workload on a level's final netlist and
averages over the whole run, 0 to 33,977.1 ns, at TT with its own
extraction. The slice runs as ``dut.u_slice_0`` with the rest of the die in
RTL. Its 148.2 mW holds 76.8 mW from the SRAMs' Liberty view and 40.0 mW from
the 2.0 mW a macro that the limits add, so 31.4 mW is standard cells (6.4 mW
clock tree, 13.7 mW registers, 11.3 mW logic). The top counts each slice at
that 148.2 mW, and its own cells draw 11.1 mW. Every pin was annotated at
both levels.

The check runs the top's and the slices' netlists together, all eight slices
simulated, over the pair alone (2,103.6 to 33,669.0 ns), at TT with the
platform's extraction rules, and leaves the SRAMs out. Both propagate the
clocks and take every clock pin's activity from the simulation.

Split by level, in mW of standard cells:

=======================  ===============  ===============  ==============
level                    sign-off,        check,           check,
                         whole run        whole run        pair only
                                          (idle_power_2)   (idle_power_3)
=======================  ===============  ===============  ==============
slice (one)              31.40            31.78 to 31.91   33.86 to 34.00
of it clock tree         6.42             6.55             6.87
of it registers          13.71            13.72            14.62
of it logic              11.27            11.51            12.37
top's own cells          11.08            11.22            11.02
die                      262.28           266.02           282.50
SRAM Liberty, a slice    76.77            76.77            78.78
=======================  ===============  ===============  ==============

The slice rows of the check are slice 0, with the range over all eight for
the totals. The pair-only split was taken on idle_power_1's activity, which
gives idle_power_3's standard-cell figures to the last digit. The eight
slices lie within 0.4% of each other, so sign-off's eight copies of slice 0
stand for the die.

Over the same window the two figures agree to 1.4%. The rest of the gap, 266.0
against 282.5 mW, is the window: outside the pair the slices' entry gates are
mostly closed, and the reset and G load hold about 7% of the run. The 1.4%
matches the extractions. The check's SPEF holds 131.6 pF of wire in the slice
and 244.1 pF in the top, sign-off's 122.9 and 228.2 pF, about 7% less. The
difference shows in the logic and the clock tree (2%) and not in the
registers, whose power is mostly internal.

The idle run already held the running tree. In idle the ``clk`` port toggled
8,002 times in 2,836.7 ns (0.709 ns), as did every net from the top's root
buffer down to the slices' entry gates. The top's ungated buffers drew what
sign-off gives them within about 5% (``clock_root`` 61.6 against 64.1 uW),
and the idle clock tree was 2.38 mW of the 4.80 mW.

Weaknesses of the check
-----------------------

Nothing in the check's arithmetic was wrong. Three weaknesses came out:

- The annotated share counted every pin. The SRAMs' data and address pins are
  joined to concatenations in the netlists, which ``saif_pins.tcl`` passed
  over, so those 42,240 pins (2.3%) took the timer's default activity, and the
  SRAM figure set aside rested on it. A tree whose activity was lost, about 1%
  of the pins, would not have taken the share below 95%.
- Nothing held the idle run to a running clock. A bench that stopped ``clk``
  in idle, or activity without the tree's nets, would have given a lower idle
  figure and passed.
- The result held no window, period or clock-tree figure, so it could not be
  set against sign-off's.

Fix
---

- ``saif_pins.tcl`` annotates each bit of a bus pin joined to a
  concatenation. All pins are annotated but the top's 641 ports, and the
  SRAMs' Liberty power over the whole run equals sign-off's.
- ``saif_pins.tcl`` finds the root clock gates, from ``clk`` through buffers,
  inverters and the slices' ports to the first clock gate on each branch, and
  counts those whose clock input misses an edge of ``clk`` in the window. The
  die has 200. It also gives the clock period from the toggles of ``clk``.
- The check fails when a root gate misses an edge in either run, or when the
  run's period is more than 1% off the constraints' 0.709 ns. Its line names
  the idle clock tree, the root gates and the full-load window.

=============================  ================  ================
figure                         idle_power_1      idle_power_3
=============================  ================  ================
full load, standard cells      282.50 mW         282.50 mW
idle, standard cells           4.80 mW           4.80 mW
idle over full load            1.7%              1.7%
idle clock tree                not given         2.38 mW
pins annotated                 97.7%             100.0%
root gates clocked in idle     not checked       200 of 200
clock period in both runs      not checked       0.709 ns
SRAMs at full load, aside      628.9 mW          630.2 mW
=============================  ================  ================

idle_power_3::

    idle-power: PASS, idle 4.80 mW against 282.50 mW at full load, 1.7% (at most 15%), SRAMs aside, idle clock tree 2.38 mW with 200 of 200 root gates clocked at 0.709 ns (constraints 0.709 ns), full load from 2103.6 to 33669.0 ns, typical corner, 100.0% of pins annotated, parasitics slice extracted, top extracted

The 1.7% stands. It rests on the SRAMs' typical-only model, through the
activity, so it is an estimate.

Seen to fail
------------

- ``CHECK_IDLE_PCT=1`` fails on the ratio (1.7%, at most 1%).
- A copy of idle_power_3's idle SAIF with ``clknet_0_clk`` of slice 3 held
  still, run through the same steps by hand, fails on the root gates. Power
  did not move at the printed precision::

    saif_pins: root gate pme_tb/dut/u_slice_3/u_entry_gate.u_icg sees fewer clock edges than clk
    idle-power: FAIL, idle 4.80 mW against 282.50 mW at full load, 1.7% (at most 15%), SRAMs aside, idle clock tree 2.38 mW with 199 of 200 root gates clocked at 0.709 ns ...

- idle_power_1's results, which hold no period or root gates, stop the
  verdict with an error and exit status 1.

Open
----

- The check must run again in the clean sign-off run, on whatever top
  layout lands. These runs did not read the rebuilt top.
- idle_power_2 is not part of the check. It was run once, with the
  workload's activity recorded from time zero to the end of the run and the
  timer's per-instance report summed by level.
- The 1.4% between the two extractions was not traced net by net.
- Idle power was measured at TT only. Leakage at SS is about seven times that
  at TT, and no SS idle figure was taken.
- Both figures leave out glitch power, since the netlist runs have no cell
  delays.
