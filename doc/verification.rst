kirkby-pme verification
=======================

kirkby-pme is signed off level by level with the installed ``signoff``
command, configured in ``signoff/`` for the slice and for the top. It runs the
testbench, coverage, mutants, equivalence, clock crossings, timing of each
level, the layout checks and static IR drop. The short scripts described here
cover what it does not measure: the scan chains, unknown values after reset,
timing and the clock tree across both levels at once, and the specification's
targets for utilization, channels, SLVT share and idle power.

Each check is one make target and prints one line, the check's name, PASS or
FAIL and its figures. It exits non-zero on a miss, and also when it cannot
run: a missing file, a tool that fails or times out (20 minutes), or a report
without the line that the check reads. ``make own-checks`` runs all seven and
fails at the end if any of them failed. Every tool runs on CPUs 8 to 11 with
four threads, and the outputs go to ``build/checks/``.

Running the checks
------------------

The checks read each level's final database, ``build/pme_slice/final.odb``
and ``build/pme_top/final.odb``, and the top's ``build/pme_top/final.def``.
These are make prerequisites, so a check first brings the flow up to date. A
level whose flow stops earlier is named on the command line, for example::

    make flat-timing CHECK_TOP_DB=build/pme_top/9_grouted.odb CHECK_TOP_DEF=build/pme_top/placed.def

Each database is first written out as a netlist and a SPEF. A routed layout is
extracted with the platform's rules. A layout without wires gets the placer's
wire estimates instead, and every verdict drawn from it says so. Gate-level
simulations use the kit's cell models without their specify blocks, written
again for the LVT and SLVT names, since the kit ships RVT models only, and the
project's plain-write SRAM model.

===============  ======================================================  ===============================
target           measures                                                limit
===============  ======================================================  ===============================
``scan-shift``   a pattern through every chain of the slice and the top  every flop on a chain
``xcheck``       control outputs after reset, four-state RTL             never unknown
``flat-timing``  setup and hold over both levels, 3 corners, 2 modes     slack >= 0
``clock-tree``   insertion and skew of ``clk`` to every flop, flat       650 ps, 120 ps
``utilization``  slice utilization, channels between slices              59% +/- 1 at start, 12 um
``slvt-share``   SLVT cells among standard cells                         32%
``idle-power``   idle against full-load standard-cell power              15%
===============  ======================================================  ===============================

``make equiv-slice-routed`` and ``make equiv-top-routed`` prove each level's
routed netlist equal to its RTL, with the scan controls held low and the scan
outputs left out, and fail on anything short of a full proof. The top's proof
takes two steps, the synthesized netlist against the RTL and the routed netlist
against the synthesized one, because in one step it ran past half an hour once
the tree builder had copied an RTL clock gate. Both were seen to fail on a copy
of the routed netlist with two inputs of one gate swapped.

Scan shift
----------

``make scan-shift`` runs ``scan-shift-slice`` on the slice's netlist and
``scan-shift-top`` on the top's netlist with the slice's netlist in each of
the eight instances. The bench (``checks/scan/``) holds ``scan_en`` and
``scan_mode`` high, runs both clocks at the shift clock's 10 ns and drives a
random bit into every scan input on each edge.

The simulation is four-state and every register starts unknown, so a chain's
output turns known after exactly as many edges as the chain has flops. That
gives each chain's length. The bench goes on until every chain has shifted its
whole pattern out, and compares each output bit with the bit put in that many
edges earlier. Every SDFH flop of the kit has only a QN output and stores the
inverse of its scan input, so the expected bit is inverted once for each flop
of the chain. The check fails on a chain that stays unknown, holds its output,
or reads a bit wrong, and when the chains together do not hold every flop that
the netlist contains.

Seen to fail. The slice's netlist was copied with the scan input of one flop
tied low (``.SI(1'b0)``), about two thirds along chain 1::

    scan-shift slice: FAIL, 2 chains of 5935 3519 flops; chain 1 holds its output at 1

Before the top's own chains were stitched, its three chains held their outputs
at 0, and the check failed on chains 16 to 18 in the same way.

Four-state reset run
--------------------

``make xcheck`` runs the bench's ``+test=xcheck`` on the RTL, with the file
list ``tests/xcheck/pme_xcheck.f``, in the four-state simulator. The test loads
G, then applies a core reset, an APB reset and both together while the engine
is idle. The bench fails on an unknown ``gin_ready``, ``pout_valid``,
``apb_pready`` or ``apb_pslverr``. A watcher (``checks/xcheck/``) is bound into
``pme_top`` and also samples every slice's ``seq_done``, ``pout_valid`` and
``xb_out_valid``, at each falling ``clk`` edge from the end of the first core
reset, and the APB outputs at each falling ``pclk`` edge from the end of the
first APB reset. Any unknown value fails the check, during later resets too.

Seen to fail. In a scratch copy of the RTL the reset of ``seq_done`` was taken
out of ``pme_bank_sched``, and the file list pointed at the copy
(``make xcheck CHECK_BENCH=...``). The bench itself passed, since it cannot see
the slice's outputs, and the watcher failed::

    unknown u_slice_0 seq_done at 45.376 ns
    xcheck: FAIL, 4688 unknown control outputs in 2261 core and 161 APB cycles after reset

The value stays unknown for the whole run, because the slice's entry gate is
closed while the engine is idle.

Flat timing
-----------

``make flat-timing`` links the top's netlist with the slice's into one flat
design and reads the top's SPEF, and the slice's SPEF under each of the eight
instance paths. It then reads the top's constraints in each mode (``func``,
``shift``) at each corner (slow SS, typical TT, fast FF), six sessions in all.
The specification's uncertainty (21 ps setup, 8 ps hold) and the 5% derates,
early and late, are set after the constraints whatever they say, and the SRAM
takes 10% because it has a typical view only. Clocks are propagated once
every clock net drives at most 256 pins, and stay ideal before the trees are
built, which the verdict then states. The limit is setup and hold slack of at
least 0 in every session. Paths and the worst slacks stand in
``build/checks/flat.*/MODE_CORNER.*``.

While the top has no tree, ``make flat-timing-slice`` times the slice alone
with its own constraints in the same six sessions.

Seen to fail. The first runs on the placed top failed, and so does the run
below (see Last run).

Clock tree
----------

``make clock-tree`` reads the same sessions. The clock network is walked from
the ``clk`` pin through buffers, inverters and clock gates to the register and
SRAM clock pins. Insertion is the latest arrival of ``clk`` at a flop without
the derates, and skew is the spread of those arrivals over every flop of both
levels. The SRAM clock pins are left out, because their branch is tapped early
on purpose (see *kirkby-pme physical plan*, SRAM clock lead). The limits are
650 ps of insertion and 120 ps of skew at every corner.

Where an SDC sets ``set_max_transition -clock_path``, the check also reads the
slew at every pin of the tree (buffers, gates, muxes and register clock pins)
in every mode and corner, and fails if one is over the smallest such limit. No
SDC of the project sets one at present, and the verdict says so.

Seen to fail. On the placed top, with no tree, the check failed because a top
clock net still drove 3,131 pins. The slew part was seen to fail on the slice
alone with a scratch copy of its constraints that adds
``set_max_transition -clock_path 25 [get_clocks clk]``::

    clock-tree slice: FAIL, ..., clock slew at most 171.2 ps at sram_clock_row_north/A (func slow) against 25 ps, 12529 of 13461 tree pins over

Utilization and channels
------------------------

``make utilization`` measures the slice's standard-cell area, tap and fill
cells aside, over the core area less the macros, on the floorplan after the
scan swap (``build/pme_slice/scan.odb``) and on the final database. The
starting figure must lie within one point of the specification's 59%, and the
final one is reported. The channels are read from the top's DEF with the
slice's abstract: the slices that share a row are sorted west to east, and
each of the six gaps between neighbouring outlines must be at most 12 um.

Seen to fail. A scratch copy of the top's DEF moved ``u_slice_1`` 4.32 um
east::

    utilization: FAIL, slice 58.5% at the floorplan (59% +/- 1) and 66.1% at the end, channels between slices 5.78 to 14.42 um (at most 12)

SLVT share
----------

``make slvt-share`` counts the standard cells of each level's netlist by
master, taps and fill aside, and the flat die with every slice instance
counted. The SLVT share of each must be at most 32%.

Seen to fail. A scratch copy of the slice's netlist with every LVT cell
renamed to its SLVT twin::

    slvt-share: FAIL, SLVT cells slice 32.5% (16970 of 52253), top 6.6% (2592 of 39220), flat 30.3% (138352 of 457244), at most 32%

Idle power
----------

``make idle-power`` uses the bench's ``+test=workload`` (a 32x32x16 pair) and
``+test=idle`` (G loaded, engine enabled, no grid pending, 4,000 cycles). Each
test first runs on the RTL, whose FIGURE lines give its window. For the
workload that is the pair itself, from its first grid beat to its last
potential-out beat, so full load leaves out power-up, reset and the G load.
The test then runs on the netlists, which must print the same window, and the
simulator records the activity of every net inside it as SAIF. The timer's
SAIF reader annotates cell pins, so ``checks/power/saif_pins.tcl`` gives each
pin the activity of its net, bit by bit where a bus pin is joined to a
concatenation (the SRAMs' data and address pins). The timer then reads both
netlists flat with their parasitics, propagates the clocks, annotates the
activity and reports power at the typical corner.

Standard-cell power is the total less the SRAM macros, and idle must be at
most 15% of full load. The check also fails when:

- fewer than 95% of the pins take their activity from the simulation,
- a run's clock period, from the toggles of ``clk`` in its window, is more
  than 1% off the period in the constraints,
- a root clock gate misses any edge of ``clk`` in either run.

Idle means the engine waits with the clock running, so idle power must hold
the tree up to the root gates. ``saif_pins.tcl`` finds them in the netlists,
from the ``clk`` port through buffers, inverters and the slices' ports to the
first clock gate on each branch. The routed die has 200: the eight slices'
entry gates, the top's crossbar and output-chain gates, and in the top 75
gates that synthesis inferred and 115 copies that the tree builder made.

The SRAM model is typical only. Its power is reported aside and is an
estimate, and the ratio does not rest on it. The clock power does rest on the
tree as built, and on estimated parasitics where a level is not routed.

Against sign-off's power
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off gives each level's power on the same workload, and its figures are
not the same quantity as the check's full load:

================  ==========================  ==========================================
                  idle-power                  sign-off power
================  ==========================  ==========================================
netlist           flat, top with eight        slice alone as ``dut.u_slice_0`` (the rest
                  slices, all simulated       RTL); top with each slice at its own run's
                                              148.2 mW
corner            TT                          TT
window            the pair, 2,103.6 to        the whole run, 0 to 33,977.1 ns
                  33,669.0 ns
clock tree        propagated, simulated       propagated, simulated
annotated         100.0% of pins, the top's   100% of 210,752 (slice) and 167,884 (top)
                  641 ports aside             pins
SRAMs             reported aside              Liberty view plus 2.0 mW a macro from the
                                              limits, 116.8 mW a slice
parasitics        the platform's rules        sign-off's own extraction, about 7% less
                                              wire capacitance
================  ==========================  ==========================================

Over sign-off's window the check's activity gives 266.0 mW of standard cells
over the die, against 262.3 mW from sign-off (8 x 31.4 mW in the slices and
11.1 mW in the top's own cells). We put the 1.4% left down to extraction,
since the check's reads about 7% more wire capacitance than sign-off's at
both levels and the difference sits in the logic and the clock tree, not in
the registers. The pair's own window gives 282.5 mW, because the slices'
gates are mostly closed outside it. The run record *Idle power and sign-off's
power* has the split by level.

Seen to fail:

- With the limit at 1% (``make idle-power CHECK_IDLE_PCT=1``) the ratio
  fails::

    idle-power: FAIL, idle 4.80 mW against 282.50 mW at full load, 1.7% (at most 1%), ...

- In a copy of the idle SAIF with the net at the root of slice 3's tree held
  still, that slice's entry gate is found stopped. Power hardly moves, since
  one net changed, and only the root-gate count fails the check::

    saif_pins: root gate pme_tb/dut/u_slice_3/u_entry_gate.u_icg sees fewer clock edges than clk
    idle-power: FAIL, idle 4.80 mW against 282.50 mW at full load, 1.7% (at most 15%), SRAMs aside, idle clock tree 2.38 mW with 199 of 200 root gates clocked ...

- The results of the check before the rework hold no root-gate count or
  period, and the verdict stops on them with an error (``key "sdc_period_ns"
  not known in dictionary``) and exit status 1.

Last run
--------

Run with ``make own-checks`` on the routed slice and the routed top
(``final.odb`` of each, extracted), laid out at commit 192cf14 (run record
*Top layouts after the status, reset and stream-output mends*). The slice is release 1.1's layout;
the top is laid out again after the RTL mends, with the port hold ECO as its
last stage.

=============  =======  ==============================================================
check          verdict  figures
=============  =======  ==============================================================
scan-shift     PASS     slice 2 chains (5935, 5934); top 19 chains, all 105,065 flops
xcheck         PASS     2,261 core and 161 APB cycles after reset, none unknown
flat-timing    PASS     setup +13.3 ps (func, slow), hold +5.9 ps (func, fast)
clock-tree     PASS     insertion 613.9 ps (func, slow), skew 45.5 ps (func, slow)
utilization    PASS     58.5% at the floorplan, 66.1% at the end, channels 10.10 um
slvt-share     PASS     slice 10.0%, top 21.8%, both levels 11.2%
idle-power     PASS     4.76 mW idle against 282.40 mW at full load, 1.7%, 193 of 193 root
                        gates clocked, estimate
gate-enables   PASS     12 of 12 bench runs
=============  =======  ==============================================================

The top's registers take their clock from a wire line tuned against the
slices' (run record *Top register branch against the slices across corners*).
With the mended ``gin_ready`` gate, flat timing read that output's hold at
-4.0 ps at FF; the port hold ECO now holds it, and the worst flat hold is
+5.9 ps.

The slice alone passes both timing checks on its extracted layout, with
3.0 ps of setup slack (func, slow), 5.9 ps of hold slack (func, fast), 344.5 ps
of insertion and 34.5 ps of skew.

The idle-power row comes from the release run, on the layouts that
slice_signoff_3 and top_signoff_3 signed off. Run idle_power_3 (run record
*Idle power and sign-off's power*) gave 4.80 and 282.50 mW with the same check
on the layouts of top_signoff_2. Both runs saw all 200 root gates clocked at
0.709 ns. The full-load activity comes from the pair's 44,522 cycles on the
netlists, which take about 8 minutes. Both figures are at the typical corner,
where leakage is about a seventh of that at SS. The activity comes through
the SRAMs' typical-only model, so the figures are estimates.

Clock gate enables
------------------

Every clock gate sits behind ``pme_clock_gate``: the entry gate of each slice,
one gate per lane and one for the spectral unit in each slice, and the top's
crossbar and output-chain gates, 34 in all at ``LANES = 2``. A gate that stays
open changes no port, so the bench cannot see it, and sign-off's design check
refuses a bench that reaches inside the design. ``make gate-enables`` therefore
builds the bench with ``checks/gates/pme_gate_watch.sv`` in Verilator and
repeats sign-off's twelve runs in each revision (``make gate-enables-final``
for the final revision). The watcher binds a probe into every ``pme_clock_gate``,
which reports its enable, and one into every slice, which reports the slice's
``rst_n``, ``seq_cmd`` and ``seq_done`` ports. A judge bound into the bench
reads them at each rising ``clk`` edge together with the bench's own view of
the engine, and holds each enable to these rules:

=======================================================  ===============  =======
state                                                    gates            enable
=======================================================  ===============  =======
core reset, from its 43rd cycle (the minimum length)     every gate       high
no job, no G load and no reset for more than 64 cycles   every gate       low
load, G load or unload at the slice                      lanes, spectral  low
load, G load, spectral sub-passes or unload              crossbar         low
every command but unload                                 output chain     low
=======================================================  ===============  =======

A unit's gate is judged from ``L + 2`` cycles (16) after the ``seq_done`` of
the last command that used the unit, which is the specification's last edge at
``D + L + 1``, and from 4 cycles after the slice's reset. The top's gates
follow slice 0's commands, since the slices run in lockstep. A run fails when a
gate has no rule, when the gate count is not two per slice plus the lanes and
the top's two, and when no slice probe is attached.

Three windows are left out, because the RTL keeps the gate open there and the
specification does not allow it as written. They cost power under load only,
since every gate is closed when the engine is idle. The figures are from
``+test=workload`` (32x32x16):

- The lanes stay clocked through a transpose that follows an FFT stage, about
  1,040 cycles in each of the two transpose pairs. The transpose's own writes
  hold the scheduler's ``pipe_busy`` high, so ``lane_clk_en`` is released only
  in the gap before transpose B. The flag timing of the final revision
  (*kirkby-pme specification*, Flag timing) has the lane gate pass its last edge
  at ``D + L + 1`` before a transpose.
- The spectral unit stays clocked from spectral 1 until inverse transpose B,
  through the inverse z pass and transpose A, about 5,200 cycles more than its
  sub-passes, because FFT stages that follow each other keep ``pipe_busy``
  high.
- The crossbar stays clocked through the first FFT stage after the
  transposes, about 520 cycles twice a job. The sequencer stops it only when
  the command after transpose B is done.

Seen to fail. We applied each mutant by hand to a scratch copy of the RTL,
the ones of one slice only in that slice (by ``slice_id``), and ran the check
on it. The first line of the first failing run:

=========  ==================  ===============================================================================================
mutant     runs failed         first failure
=========  ==================  ===============================================================================================
top 21     11 of 11            ``u_pout.u_gate`` enable 1 with the engine idle for 65 cycles at cycle 129
top 102    10 of 11            ``u_slice_0.u_spectral_gate`` enable 1 for the spectral unit during unload in slice 0 at cycle 43298,
                               both lane gates at cycle 43311 (``idle`` passes, since it runs no lane command)
top 104    11 of 11            ``u_slice_4.u_spectral_gate`` enable 1 for the spectral unit during G load in slice 4 at cycle 651
slice 30   11 of 11            ``u_slice_0.u_spectral_gate`` enable 1 for the spectral unit during G load in slice 0 at cycle 654
slice 101  11 of 11            ``u_slice_0.u_spectral_gate`` enable 1 for the spectral unit during G load in slice 0 at cycle 651
top 16     3 of 11             ``u_xbar.u_gate`` enable 0 after 43 cycles of core reset at cycle 1774 (``reset_core``)
top 91     3 of 11             ``u_slice_3.g_lane[0].u_lane_gate`` enable 0 after 43 cycles of core reset at cycle 1774
=========  ==================  ===============================================================================================

The cycles are those of ``+test=workload``, and of ``+test=reset_core`` for
the two reset mutants, which also fail ``reset_both`` and ``reset_sweep``. A
copy of the watcher without the slice probes failed every run with
``gate-enables: FAIL, nothing judged (34 gates, 0 slice probes, ...)``, and a
missing watcher file fails the build.

On the RTL both revisions pass every run. The base's eleven runs judged 5.1
million gate samples (79,050 in reset, 1.30 million with the engine idle and
3.71 million with a unit idle) and took 27 to 29 s of CPU in Verilator, the
final revision's twelve 32.9 s. CI runs both targets after the benches.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 26 and 14 of them. The top's draw
comes from ``design.json`` and the slice's from ``designs/pme_slice.json``,
whose mutants sit in ``u_slice_0`` under the same bench. A survivor gets a
better test, or a written reason why no legal stimulus can show it at the
ports.

Mutants in CI
~~~~~~~~~~~~~

``make mutants`` runs the top's draw on cores 8 to 12 with five threads and
the slice's on cores 13 and 14 with two, side by side. ``make ci`` starts it
first and keeps everything else on cores 0 to 7. Outside CI the top's layout
runs on cores 8 to 11 and the proofs of the routed netlists on 12 to 14. In
CI they run on 0 to 3 and 4 to 6, which the slice's layout has left by then,
since the flow lays out the slice before the top. CI fails when either draw
falls under a bar, when a bench run fails with no mutant on, and when the
check cannot run.

Each level has cores of its own because the check limits its proofs in CPU
seconds, and a shared core slows them. In run mutants_ci_1, with both levels
on the same three cores, the proof that sets slice mutant 24 aside by the
check's own rule ran out of its 19 seconds, and the slice's draw fell from 27
to 26 of 30, on the bar. On cores of its own the same proof takes 16.2 to 17.4
seconds (mutants_ci_3 and mutants_ci_4). Top mutant 105 is replaced only after
a proof that took 35 to 42 of its 116 seconds when these runs were made. The
top's control draw (14 of 20 in every run) has no catch to spare, and the
slice's draw over all modules has one, which mutant 24 takes when its proof
runs out. One more survivor in either, from a slower machine for instance,
fails CI, and the check names it. That has since happened to the top's control
draw (below).

The check's times, each run while other jobs used cores 0 to 11 (run record
*Mutants in CI*):

============  =========================================  =========================  ========================
run           cores and threads                          top                        slice
============  =========================================  =========================  ========================
mutants_ci_1  12 to 14, both levels at once, three each  stopped from outside       17 min, 26 of 30
mutants_ci_3  12 to 14, one level after the other,       46.4 min                   8.3 min
              three, with other jobs on the same cores
mutants_ci_4  13 and 14, two, as in CI                                              11.8 min, 22.1 CPU min
mutants_ci_5  12 to 14, three                            28.3 min, 79.4 CPU min
============  =========================================  =========================  ========================

The top's draw spends its first 5 minutes mostly on one thread, reading the
RTL and building the mutated netlist and the bench, and then about 74 CPU
minutes on the mutants. On CI's five cores it should take about 20 minutes.
Both draws then end before the rest of CI, which took 13 to 21 minutes before
the mutants joined, so CI still takes about 21 minutes. That figure is an
estimate until a CI run gives it, because the top's draw on five cores could
not be timed here while layout runs held cores 8 to 11.

The top's control draw and the proof's CPU limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Later the same proof of top mutant 105 took 90 to 137 s of CPU on this machine
against the check's fixed 116 s, so the top's control draw passed at 14 of 20
or failed at 13 of 20 with the host's speed alone, the bench unchanged (run
record *Mutants in CI*, The proof's CPU limit). The check's limits were the
same with ``patience`` at 3 and at 6. ``signoff/pending`` therefore lists
``pme_top:mutants:control`` as a ``tool:`` row: where the proof closes, the
check passes with a note on the row, and where it does not, the draw shows as
failed and the run as open. The other 19 mutants of the draw and their
verdicts do not move. The speed grade's top draws the same mutants from the
same RTL and bench, and its proof of mutant 105 has the same limit, so
``pme_top_1500:mutants:control`` is listed the same way. The final revision's
top draws mutant 105 too, but its search took 31.7 s of its 125 s, and
it is not listed.

``make seq-ops`` stands in for the proof. Mutant 105 holds the range term of a
slice's command accept (``new_op <= OP_UNLOAD``) at 1. A slice registers
``seq_cmd`` under ``seq_cmd_valid`` and accepts on that copy, and in
``pme_top`` both come from the sequencer alone, so the term changes nothing if
every command that the sequencer issues carries an operation from 1 to
``OP_UNLOAD``. ``checks/formal/seq_ops.py`` proves exactly that of
``pme_seq`` by PDR in SymbiYosys, with the bound read from
``pme_bank_sched.v``, from a first cycle in reset and every other input free
(harness ``checks/formal/pme_seq_ops.sv``). It passes in about a second. In
each run it is also given a copy of the sequencer whose ``OP_UNLOAD`` is 9, and
must fail: the proof finds a counterexample at frame 219, the first unload.
The same property backs the reason given for slice mutant 102 below (a
command with operation 0). The wiring from the sequencer to the slices' command
registers was read in the RTL and is not part of the proof. The stand-in covers
mutant 105 alone, and the final revision's sequencer, which the final RTL patch
changes, is not proved by it.

Since the top's RTL mends the draw's 21st control mutant, which replaces 105
once 105 is proved, is mutant 110: ``stage1_issues`` stuck at 1 as the
condition of the issue registers' second branch in ``rtl/pme_lane.v`` (line
207), in one lane of slice 7. In mends_top_record_3 105 was proved, 110's
proof ran out of the same 116 s of CPU (70 s of its search), and the bench did
not catch it, so the draw stood at 13 of 20 with 105 proved as well. It
therefore stands at 13 unless both proofs close, and the ``tool:`` rows of
``pme_top`` and ``pme_top_1500`` say so.

``make lane-slots`` stands in for 110's proof. The mutant loads the issue
registers from stage 1 in every cycle that opens no second half, where the RTL
holds them. ``issue_valid`` is not mutated, so it is high only in a cycle
after one in which a branch loaded the registers, and both branches load every
issue register from stage 1 and stage 2, which the mutant leaves alone: in
every valid issue cycle the mutant's issue registers equal the RTL's. Below
them the multiplier, the tag pipeline and the result registers load in every
cycle, so each slot's results depend on its own issue cycle alone (read in the
RTL, not proved). ``out_word`` loads only when ``emit_p``, ``emit_product``,
``emit_q`` or ``emit_word`` is high, and what remains is that those words are
built only from results of slots issued in valid cycles: p' and the second
half of a phase or influence word read the result register of the slot before
their own, and q' reads those of the two slots before. ``checks/formal/lane_slots.py``
proves that of ``pme_lane`` by PDR in SymbiYosys (harness
``checks/formal/pme_lane_slots.sv``; the emit conditions and ``result_valid``
are brought out as ports by ``expose``), from a start of zeros with every
input, the reset included, free. It passes in about 3 seconds. In each run it
is also given a lane whose second half opens after any valid input
(``stage2_opens <= stage1_valid``), and must fail: the proof finds a
counterexample at step 7.

Two direct proofs of equivalence were tried first, on one lane beside its
mutated copy from a start of zeros: PDR gave no answer in 15 minutes, and
k-induction (depth 12) had not closed the base case at step 8, the first in
which a multiplier's result reaches ``out_word``, after 5 minutes. Neither is
kept. The stand-in proves one lane; the slices' lanes are instances of the
same module.

Better tests
~~~~~~~~~~~~

We checked each new test on a scratch copy of the RTL with the mutant applied
by hand and the assertions taken out, as the check itself reads the RTL
without them, and ran the one bench run against it in Verilator.

Top mutant 11 lets the register file take a core command a second time while
its request is still high (``!ack_taken`` dropped from the receiver's
condition). For ``CMD.load_g`` the second decision finds the influence load
running and refuses it, so the acknowledge changes from taken to refused about
5 ns after it was raised. At a 10 ns ``pclk`` an edge always falls inside that
window, and the write completes without error. ``+test=two_jobs`` now runs
with ``pclk`` at 12.5 ns, because the command crossing is a four-phase
handshake and must not depend on the ratio of the clocks. On the mutant the
first ``CMD.load_g`` then completes with ``apb_pslverr``::

    BENCH FAIL CMD.load_g while idle was refused with apb_pslverr (test two_jobs, core cycle 868, 615.717 ns)

The same run passes on the RTL, and so do ``+test=fullscale``,
``+test=stalls`` and ``+test=reset_apb`` at 12.5 ns, which were tried too.

Slice mutant 29 makes the sequencer wait for each FFT stage's writes to drain
before the next stage of the other grid starts, so the results stay right and
the workload takes 44,990 cycles instead of 44,522. The specification gives
the exact count, and ``+test=workload`` holds the pair to it. On the mutant
the run fails::

    BENCH FAIL the pair took 44990 cycles, not the schedule's 44522 (test workload, core cycle 47956, 34001.159 ns)

Survivors
~~~~~~~~~

Fifteen mutants survive the last runs, ten of the top and five of the slice,
and slice mutant 24 where its proof runs out.
None of them changes a port under any stimulus that the specification allows,
so the bench has no test for them. Five of them only keep a clock gate open:
the potential-out gate (top 21), the spectral gate (top 104, slice 30 and 101)
and the lane and spectral gates together (top 102). Two keep a gate from
opening in a core reset (top 16 and 91). ``make gate-enables`` catches these
seven (Clock gate enables). They stay survivors in sign-off's counts, because
the check's mutated design is flattened and its bench may not reach inside the
design, so no bench that it runs can see a gate's enable. The others change
state that every use reloads first, a bit or a read that nothing uses, or a
command that the sequencer never sends.

We traced each one in the RTL, and then compared each with the unmutated
design in a scratch copy of the bench, built from the check's own mutated
RTL. The copy folds every output port of ``pme_top`` into a signature at each
falling ``clk`` edge. It was run with the check's arguments over the eleven
bench runs, and over a scratch test that resets the core once in each of the
eight phases of a job, from forward xy to unload, and then runs two jobs, with
four seeds (two from a random start state). The only difference was in top
mutant 21, from a random start: ``pout_data`` takes another value during the
power-up reset, while ``pout_valid`` is low, where the interface defines no
value. The copy and the reset test are not part of the project, and the test
stays out of the bench, since it caught nothing.

=========  ==================================================  ==================================================================================
mutant     change                                              why no port shows it
=========  ==================================================  ==================================================================================
top 4      ``output_done`` of the sequencer resets to 1        it is read only in the flush phase, which only a job reaches, and the start of every job clears it
top 16     the crossbar's reset stuck low, so it is neither    words left in it by a core reset leave in the first three gated cycles of the next forward transpose A, whose clear also
           reset nor clocked during a core reset               restarts the count; a slice writes a received word only in its own slot, 9 cycles after its own read, which the real word fills; caught by ``gate-enables`` in reset
top 21     the potential-out gate always on                    power only: no slice sends outside an unload, and the gate closes after the job's last beat, when every register of the path holds its idle value; from a random start ``pout_data`` differs during the power-up reset, with ``pout_valid`` low; caught by ``gate-enables`` while idle
top 22     the drain after a transpose ignores its write in    a transpose writes in one unbroken run, 9 cycles behind its reads and as long as they are (at least 256); the first stages
           stage 0 and the first stages of its delay line      alone hold a write only in the run's first cycles, while the transpose is still reading, and the drain is read only when the next command is taken
top 91     lane 0 of slice 3 not clocked during a core reset   a lane that runs at the reset is clocked once more, because its enable register clears on that edge, and takes the reset; a lane that is off has drained, or after power-up holds a start state that leaves its pipeline ahead of the first real word; writes are timed by the scheduler alone; caught by ``gate-enables`` in reset
top 93     channel 5 of slice 1 reads its grid-B bank on       a write in the same cycle keeps its address and write enable, so no word changes, and ``rdata1_q`` loads one cycle after a grid-B read, before a later read can change the macro's output
           every read
top 96     channel 8 of slice 4 loads ``rdata0_q`` on every    the bus takes ``rdata0_q`` only while ``side_4`` is 0, and ``side_4`` loads with it on every read, so the bus word is the same in every cycle
           read
top 100    ``c_n`` of slice 1 loaded in every cycle            it follows the size field of the slice's command register, which changes only when a command arrives; the scheduler takes each command in the next cycle, since commands arrive only while it is idle, and both designs then load the same value
top 102    slice 0's lane and spectral clock enables stay on   power only: the lanes and the spectral unit are pipelines whose registers load under their own valids, and a write slot takes only the word of its own read; caught by ``gate-enables`` in unload
top 104    slice 4's spectral clock always on                  power only: the lanes read the spectral unit's outputs only in the spectral sub-passes, and its G register loads only under a G read; caught by ``gate-enables`` in a G load
slice 19   bit 95 of G channel 9's write data inverted         bit 31 of a G value, one of the bits 31:23 that are ignored; the lane takes bits 22:0 alone
slice 24   address bit 0 of an FFT read not set when ``e`` is  a survivor only in runs where its proof runs out (above); bank and row come from other bits, and the x twiddles of the two
           0                                                   stages with ``e = 0`` do not depend on bit 0
slice 30   the spectral clock on in every command              power only, as top 104; caught by ``gate-enables`` in a G load
slice 33   ``prev_fft`` loaded in every running cycle but the  a command runs at least 64 cycles and does not change while it runs, so the value at the finish is the same
           last
slice 101  the spectral clock enable's first term stuck high   power only, as top 104; caught by ``gate-enables`` in a G load
slice 102  a command with operation 0 accepted                 the sequencer starts every job and influence load at operation 1 or 2 and steps only through 1 to 8; a slice that took operation 0 would never finish
=========  ==================================================  ==================================================================================

The draws of runs mutants_ci_4 (slice) and mutants_ci_5 (top) are those of
the whole runs slice_signoff_2 and top_signoff_2. The bars are 26 of 30 and 14
of 20.

=====  =======  ========  =========================
level  draw     caught    survivors
=====  =======  ========  =========================
top    all      26 of 30  4, 16, 21, 22
top    control  14 of 20  91, 93, 96, 100, 102, 104
slice  all      27 of 30  19, 30, 33
slice  control  18 of 20  101, 102
=====  =======  ========  =========================

We ran both draws again once ``gate-enables`` was in place, with the bench
unchanged, the top's on five cores (1,536 s) and then the slice's (446 s).
The top gave the same 26 of 30 and 14 of 20 with the same survivors. The
slice gave 26 of 30 and 18 of 20, because the proof that sets mutant 24 aside
ran out again while other jobs shared the machine, as in mutants_ci_1. Both
draws are still on their bars, and the gate check adds no catch to them.

The eleven bench runs took 30.7 s of CPU together in the last bench check, on
a loaded machine, against the limit of 40 s. No run was added for the
survivors.

Final revision testbench
------------------------

The final revision's testbench is the base's with a patch,
``eco/final/tb.patch``, which ``make tb-final`` applies to a copy of ``tb/`` in
``build/final/tb/``. The base's bench stays as it is. The patched bench reads
the model's final cases in ``tests/cases_final`` (*Reference model*, Final
revision cases), so every run compares the potentials and both exponents of
each job with the model's block-scaled results. It keeps the base's first eleven
runs, and its twelfth runs ``+test=scaling`` and then the three tests of the
base's twelfth (``+test=scaling,status_end,reset_order,reset_stream``), since
the sign-off command allows 12 bench runs.

===============  ==============================  ==================================================================
run              final cases                     added checks
===============  ==============================  ==================================================================
``workload``     w323216                         the pair at exactly 44,522 cycles, which moves by 28 cycles for each step of 4 in ``L``
``sizes``        s161616, m163216, m321632       exponents at three sizes
``two_jobs``     s161616, s161616b, s161616      two jobs in a row, and EXP_A and EXP_B read in mid-job give the job before's (0, then -3)
``fullscale``    small, fullscale, asym          small at -10 (0xFFFFFFF6), then a G load and fullscale at 4, whose first stage must shift by one after a job of class 0
``scaling``      split, aligna, alignt, fullrow  EXP_A 3 and EXP_B 2 in split, alignments of 13 in A and in T, the first stage's saturation
``stalls``       s161616, s161616b               random reads of EXP_A and EXP_B in mid-job
``reset_core``   s161616, s161616b               the last job's exponents during a core reset, 0 after it, the abandoned job never reported, and a job after it
``reset_apb``    s161616, s161616b               after ``presetn`` alone both read 0 or the last job's, and return to the last job's
``reset_both``   s161616                         0 after both resets, and after a core reset alone that follows a job
===============  ==============================  ==================================================================

``reset_sweep`` and ``idle`` run s161616 as in the base. In every run, EXP_A
and EXP_B read after JOBS has reached a job's count must belong to that job or
a later one.

The stage shifts, alignments and scale flags can be seen only at the slice
ports, and sign-off's design check refuses a bench that binds a monitor into
the design (``bench/inside``). ``make slice-ports-final`` therefore builds the
same bench with ``eco/final/pme_slice_ports.sv``, a monitor bound to each
slice's command and flag ports, and repeats sign-off's twelve runs with
``+slice_ports``. With ``D`` the cycle of a lane command's ``seq_done`` it
checks that:

- every FFT stage command carries shift 1 if it is the first forward stage of
  its grid, and otherwise the class of its grid's last lane command, which is
  the OR of the eight slices' ``scale_flag`` at ``D + L + 4``
- sub-passes 1 and 2 carry ``dB`` and ``dA`` from the forward shifts sent, and
  no other command carries a shift
- ``scale_flag`` reads only 00, 01 or 11, reads 00 in reset and from 4 cycles
  after a load command until the next class, and changes only at ``D + L + 4``
  or to 00 in those two cases
- lane commands reach all eight slices in one cycle and their ``seq_done``
  rises in all eight together
- the exponents that the sent shifts give equal the model's at every job's
  end

A run fails when fewer than eight monitors are attached.

Each new check was seen to fail once. We ran single runs with
``+slice_ports`` on a scratch copy of the bench with one expected value
changed, or on a scratch copy of the patched RTL of commit 7d185bb with one
fault behind a plusarg. The same runs passed on those copies with no change or
fault. The base RTL ran against the first version of this bench:

===========================================  =======================  =====================================================================
bad input                                    run                      first failure
===========================================  =======================  =====================================================================
base RTL, shift 1 on every stage             ``workload``             stage command 5b03 of grid A carries shift 1, expected 0
first forward stage takes its grid's class   ``fullscale``            stage command 0303 of grid A carries shift 0, expected 1
sources of the first inverse shifts swapped  ``scaling``              stage command 40b3 of grid B carries shift 1, expected 0
``dA`` and ``dB`` swapped                    ``scaling``              spectral command 0005 carries alignment 0, expected 1
flag bits swapped (01 sent as 10)            ``workload``             scale_flag of a slice reads 10, which is no class
flags one cycle late                         ``workload``             scale_flag of a slice changed from 00 to 01 with no class due
flags not cleared by the load command        ``two_jobs``             scale_flag of a slice reads 01 4 cycles after the load command
flags not reset                              ``reset_core``           scale_flag of a slice reads 01 in the core reset
EXP_A not sign-extended                      ``two_jobs``             JOBS reads 1, but EXP_A 125 and EXP_B -3 belong to no job since
exponents kept through a core reset          ``reset_both``           EXP_A after power-up reads 00000004, expected 00000000
expected EXP_B of split 3                    ``scaling``              the stage shifts sent give exponents 3 and 2, expected 3 and 3
the same, without ``+slice_ports``           ``scaling``              JOBS reads 1, but EXP_A 3 and EXP_B 2 belong to no job since
one expected potential of split changed      ``scaling``              potential-out beat 17 of job 0 (split), point 0
expected EXP_A during job 0 changed          ``two_jobs``             during job 0 (s161616) EXP_A reads 0
expected EXP_A of random reads changed       ``stalls``               EXP_A reads -3 during a job
expected EXP_A after the APB reset changed   ``reset_apb``            EXP_A and EXP_B did not return to the last job's -3 and -3
expected EXP_A during a core reset changed   ``reset_core``           EXP_A during a core reset reads fffffffd
expected EXP_A after a core reset changed    ``reset_both``           EXP_A after a core reset while idle reads 00000000
expected exponents after JOBS changed        ``two_jobs``             JOBS reads 1, but EXP_A -3 and EXP_B -3 belong to no job since
expected count 28 cycles longer              ``workload``             the pair took 44522 cycles
class due one cycle late in the bench        ``workload``             scale_flag of a slice reads 01 4635 cycles after the load command
monitor file left out                        ``idle``                 0 slice port monitors attached, expected 8
===========================================  =======================  =====================================================================

The lane clock hazard of the review (*kirkby-pme design review*, Final
revision, case 7) was not planted. A class held back by a closed lane gate
gives a grid the other grid's class after the forward transposes, which the
potentials of s161616, aligna, alignt and fullrow would show, but the port
checks cannot tell it from a true class.

On the RTL patch of commit 7d185bb, ``signoff run signoff/pme_top_final.toml
--only design,bench`` passed the design check and all twelve runs, which took
29.5 s of CPU together against the limit of 40 s. The pair took 44,522 cycles,
the base's count, so the patch keeps ``L`` at 14. ``make
slice-ports-final`` passed all twelve runs on the same RTL and checked 2,136
stage shifts. Class 2 came only in ``+test=fullscale`` and
``+test=scaling``, 13 times in all, and class 1 in every run with a job. The
slice's design check (``signoff/pme_slice_final.toml``) passed too. Its bench
runs are the same simulations and were not repeated. The whole sign-off of
the final slice in the release run (final_slice_signoff_1) then ran its bench,
coverage (100% of lines and branches), mutants (27 of 30, control 19 of 20)
and gate-level runs (24 of 24) on the routed final slice; the final top's are
in the run record *Release run 1.0, both revisions*.

Final revision checks
---------------------

``make own-checks-final`` runs the seven checks above on the final revision
by the same rules, with the final revision's layouts in ``build/final/``, its
patched RTL and bench (``tests/xcheck/pme_xcheck_final.f`` and
``build/final/tb/``), and writes to ``build/checks_final/``. It then runs
``make places-final``. Two checks take more than the base's:

- ``xcheck`` also binds ``checks/xcheck/pme_xcheck_scaling.sv`` into
  ``pme_top``. It samples every slice's ``scale_flag`` and the sequencer's
  ``exponent_a`` and ``exponent_b`` at each falling ``clk`` edge, and the
  register file's ``status_exponent_a`` and ``status_exponent_b`` at each
  falling ``pclk`` edge, from the end of the first reset of each domain, and
  prints its own line (``xcheck-scaling``). Both lines must pass.
- ``utilization`` holds the slice's starting figure to 64% within 3 points.
  The outline is the base's, so the figure follows from the final slice's
  cells, and the requirements give it only as near 64%. The global placer's
  own figure reads higher on the same layouts, 66.0% for the final slice and
  62.6% for the base's, since it counts the core and cells its own way.

A simulation that exits with an error now fails its check even where the
watcher's line says PASS, since the bench can stop a run before the watcher
has seen all of it.

Places
~~~~~~

``make places-final`` (``checks/places.py``) reads each level's routed DEF of
the base and of the final revision and fails on any difference in:

- the place and orientation of every SRAM of the slice and of every slice of
  the top, whatever its placement status
- the die and the distance units
- every pin's net, direction and use, and each of its ports' shapes, layers,
  place and orientation (the supply pins included)
- the supply nets' connections and every special wire, compared as a set

It parses every statement of the sections that it compares and names the
line of any it cannot read. It also fails on a missing file, a missing
section (units, die, components, pins, special nets, end of design), a
section whose count is not its header's, and an unknown statement between
sections.

Seen to fail. Against the base's routed slice, a copy of its DEF with
``u_xbar.g_channel[0].u_sram1.u_macro`` moved one site (0.054 um) east and
the pin ``xb_out_valid`` one M5 track (0.048 um) east::

    places: slice fakeram_256x128 u_xbar.g_channel\[0\].u_sram1.u_macro at (22046 1104) N, base (21992 1104) N
    places: slice pin xb_out_valid ports LAYER M5 ( -12 -42 ) ( 12 42 ) at (102300 42) N, base LAYER M5 ( -12 -42 ) ( 12 42 ) at (102252 42) N
    places: FAIL, slice 2 differences from the base (20 fakeram_256x128, 807 pins, 2 supply nets of 64,670 wires, the die)

Copies with one SRAM mirrored (FN for N), one supply wire moved by 1 nm, the
special nets cut out, an unknown word at the end of a pin shape, a pin's line
deleted, the file cut short, an unknown statement added, and a missing file
failed too, each with its line or reason, for example::

    places: FAIL, slice: unparsed.def line 196290: expected + at 'FOO'
    places: FAIL, slice: nospecial.def: no SPECIALNETS

The base's DEFs against themselves pass.

The scale-flag watcher was seen to fail on a scratch copy of the patched RTL
with the reset of ``scale_flag_q`` taken out of ``pme_slice``, and on one
with the reset of ``exponent_a`` taken out of ``pme_seq``::

    unknown u_slice_0 scale_flag at 45.376 ns
    xcheck-scaling: FAIL, 2401 unknown scale flags or exponents in 265 core and 20 APB cycles after reset

    unknown u_seq exponent_a at 45.376 ns
    xcheck-scaling: FAIL, 281 unknown scale flags or exponents in 265 core and 20 APB cycles after reset

In both the bench itself stopped at its read of EXP_A after power-up.

Last run of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-final`` ran on the final top laid out again after the RTL
mends, with its clock line at 160 um (run records *Top layouts after the
status, reset and stream-output mends*, *Final top clock line*, After the RTL
mends), and on the final slice of release 1.0, which did not change:

=============  =======  ========================================================================
check          verdict  figures
=============  =======  ========================================================================
scan-shift     PASS     slice 2 chains (6030, 6030); top 19 chains, all 106,669 flops
xcheck         PASS     2,430 core and 173 APB cycles after reset, none unknown, scale flags and
                        exponents included (``xcheck-scaling``)
flat-timing    PASS     setup +3.0 ps (func, slow); hold +4.2 ps (func, fast); 6 sessions
clock-tree     PASS     insertion 621.8 ps (func, slow), skew 74.5 ps (func, slow)
utilization    PASS     61.7% at the floorplan (64% +/- 3), 68.7% at the end, channels 10.10 um
slvt-share     PASS     slice 8.7%, top 19.6%, both levels 9.7%
idle-power     PASS     4.82 mW idle against 292.93 mW at full load, 1.6%, 198 of 198 root gates
                        clocked, estimate
places         PASS     20 SRAMs, 807 pins, 64,670 supply wires and the die of the slice, and 8
                        slices, 643 pins, 196,346 supply wires and the die of the top, as in the
                        base
=============  =======  ========================================================================

The clock-gate enable check (``make gate-enables-final``) runs on the RTL and
was not run again in this session; it passed its 12 runs in the local CI run
at commit 25207b6, after the mends. On the same placement with the 150 um
line of release 1.0, flat timing had failed at -5.4 ps of setup (func, slow,
TNS -123.0 ps) with +4.3 ps of hold, and the clock tree read 626.3 ps and
77.8 ps.

The first routed final layouts missed flat hold by 7.6 ps at ``pout_data`` at
FF: the port's reference comes from the slices' registers, which the final
slice clocks later than the top's own registers follow. The final top's clock
line was retuned (150 um), and its last ECO stage holds each core-clock output
by what flat timing of both routed levels reads it short; flat timing then
passes with +3.0 ps setup and +4.3 ps hold (run record *Final top clock
line*). Register paths across the levels pass within the same run; their
worst was not read separately.

Speed grade checks
------------------

``make own-checks-1500`` runs the seven checks above on the 1.5 GHz speed
grade by the same rules, with its layouts in ``build/s1500/``, the
constraints at 666 ps, and the power runs' bench clocked at 666 ps
(``+period_ns=0.666``), and writes to ``build/s1500/checks/``. It then runs
``make places-1500``, which holds the speed grade's SRAM places, pins, die and
supply wires of the slice, and its slice places, pins, die and supply wires
of the top, to the base's routed DEFs. The RTL and bench are the base's files,
so the clock-gate enable check (``make gate-enables``), which runs on the
RTL, is the base's; ``make release-1.1`` runs it beside the speed grade's own
checks. The speed grade's sign-off runs repeat the bench, coverage and
mutants.

The first idle-power run failed as it should: the bench ran at its default
709 ps while the constraints give 666 ps ("204 of 204 root gates clocked at
0.709 ns (constraints 0.666 ns)"). The power runs now take the bench's
``+period_ns`` plusarg from ``CHECK_PLUSARGS``.

On the speed grade's top laid out again after the RTL mends (run record *Top
layouts after the status, reset and stream-output mends*) and its slice of
release 1.1, which did not change, ``make own-checks-1500`` gave (the release
run's figures, on the top before the mends, are in the run record *Release
1.1, one clean run*):

=============  =======  ========================================================================
check          verdict  figures
=============  =======  ========================================================================
scan-shift     PASS     slice 2 chains (5,935, 5,934); top 19 chains, all 105,065 flops
xcheck         PASS     2,261 core and 161 APB cycles after reset, none unknown
flat-timing    PASS     setup +8.7 ps (func, slow, inside the slices); hold +3.8 ps (func and
                        shift, fast, inside the slices); 6 sessions
clock-tree     PASS     insertion 619.3 ps (func, slow), skew 58.2 ps (func, slow)
utilization    PASS     59.1% at the floorplan (59% +/- 1), 65.4% at the end, channels 10.10 um
slvt-share     PASS     slice 10.4%, top 25.0%, both levels 11.9%
idle-power     PASS     4.96 mW idle against 296.17 mW at full load, 1.7%, 177 of 177 root gates
                        clocked at 0.666 ns, estimate
places         PASS     20 SRAMs, 807 pins, 64,670 supply wires and the die of the slice, and 8
                        slices, 643 pins, 196,346 supply wires and the die of the top, as in the
                        base
=============  =======  ========================================================================

On the first signed-off layout (top_1500_signoff_2) flat timing failed:
setup -16.8 ps at SS on ``pout_data`` outputs, which the top alone met with
the FIFO's common-path credit and which hold repair against the top's own
reference had slowed with delay cells. The top's last stage now meets each
core-clock port as flat timing of both levels reads it (*kirkby-pme physical
plan*, Speed grade closure). The port ECO's own consistency check, that each
port's new delay gives flat timing's slack within 0.5 ps, stopped its first
run as it should when the reference's mean arrival had moved by 3.3 ps on the
extracted wires ("max slack at gin_data[255] reads 21.375061, not flat
timing's 18.083679"); the delays are now refined in rounds.

``make sram-lead-1500`` measures the SRAM clock lead on the routed slice:
23.8 ps at FF against the plan's 45 ps, open, with SRAM input hold met by
19.9 ps or more.
