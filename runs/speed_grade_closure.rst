Speed grade closure
===================

The speed grade (``pme_slice_1500``, ``pme_top_1500``) is the base revision at
666 ps, laid out by the base's stages and scripts in ``build/s1500`` with the
settings of ``flow/speed.mk`` (*kirkby-pme physical plan*, Speed grade at
1.5 GHz). All runs below are at 8 threads for the slice and 4 for the top, on
the committed floorplans taken from the base's routed DEFs. Slacks are at SS
with scan flops, clock gates, 5% OCV (10% on the SRAM) and 21 ps of setup
uncertainty, from the flow's own timing: ideal clocks at placement, placement
wires before routing, extracted wires after.

Path classes
------------

``make path-classes-1500`` writes every endpoint with less than 30 ps of setup
slack at placement (the slice's ``placed``, the top's ``6_detail``), at route
before the ECO stages (``routed``, ``10_routed``) and on the final database,
and ``flow/path_classes.py`` sorts them by start and end into the classes
below. Classes that the table leaves out (SRAM read and write, write-back
delay, bank crossbar, spectral unit, scheduler, the top's crossbar and
grid-in) had no endpoint under 30 ps in any column. A dash means none under
30 ps.

"Before" is the speed grade with the slice at the base's port shares (60%
for every port, 30% for the reset), built in ``build/s1500_before``; "after"
is the signed-off layout, with the derived port shares (run record *Speed
grade port shares*). Each cell gives the worst slack and the failing
endpoints.

Slice:

====================  ==============  ==================  ==================  ==============  ==================  ==================
class                 before, placed  before, routed      before, final       after, placed   after, routed       after, final
====================  ==============  ==================  ==================  ==============  ==================  ==================
clock-gate enables    -               -22.4 ps (4)        -4.1 ps (3)         -               +19.4 ps            +19.4 ps
slice ports           -               -28.5 ps (10)       +2.5 ps             -               -6.3 ps (7)         +2.0 ps
lane multiplier       +11.3 ps        -30.7 ps (65)       +4.2 ps             +4.3 ps         +14.1 ps            +14.1 ps
lane, other           +26.1 ps        +7.0 ps             +7.0 ps             -               +8.8 ps             +8.7 ps
====================  ==============  ==================  ==================  ==============  ==================  ==================

Top (the "before" top was built against the before slice's views):

==============================  ==================  ==================  ==================  ==================  ==================
class                           before, routed      before, final       after, routed       after, final        port ECO, final
==============================  ==================  ==================  ==================  ==================  ==================
clock-gate enables, pout_ready  -19.2 ps (25)       +12.1 ps            -12.1 ps (22)       +14.7 ps            +14.6 ps
pout_ready, other               -43.9 ps (2)        +10.7 ps            -25.2 ps (7)        +17.6 ps            +17.5 ps
merge chain (slice to u_pout)   -15.1 ps (4)        +22.6 ps            -26.4 ps (10)       +21.4 ps            +21.4 ps
into the slices                 -                   -                   +29.3 ps            +29.3 ps            +29.3 ps
input ports                     +2.0 ps             +15.5 ps            -17.2 ps (10)       +9.3 ps             +11.3 ps
output ports                    -                   +21.7 ps            -                   +22.3 ps            -
==============================  ==================  ==================  ==================  ==================  ==================

"Port ECO, final" is the same "after" build with the port ECO as its last
stage (below, Flat timing of the outputs): the top's own timing, so the
output ports leave the table (none under 30 ps) and the inputs gain 2 ps.

Both tops above ran with the stage choices of the "after" build except the
gate skew: the "before" top took 50 ps at every gate under the margin, the
"after" top 30 ps at leaf gates that a port enables.

At placement no top endpoint was under 30 ps in either build (ideal clocks;
the top's placed timing does not see the slices' insertion), and the merge
chain read +20.7 ps before and more than 30 ps after.

Causes and fixes
----------------

Each class was read from its paths, and each fix stands in a stage of the
speed grade's own (``flow/speed.mk``) or in its settings.

- Slice clock-gate enables and slice ports. At 60%, ``gin_valid`` reached
  the input register's clock gates (``clockgate$_143`` to ``_150``, which sit
  near the root and see the clock about 110 ps before the registers) 20.7 ps
  late after the ECO stage, ``rst_n`` the entry gate 8.4 ps late, and
  ``scan_out[0]`` missed its function budget by 12.1 ps. Flat timing read
  these pins with 54 to 96 ps of slack: the 60% budget was not what the top
  uses. The derived shares gave ``gin_valid`` 51% and the scan ports 50%.
  The final revision's clock-gate ECO (a gate whose enable keeps less than
  10 ps takes the SLVT cell of its footprint) runs as the slice's last stage
  as well; at 60% it swapped two gates and left -4.1 ps, with the derived
  shares it swapped none.
- Lane multiplier (``u_cmul`` sums, -30.7 ps at route before the ECO in the
  "before" build, -6.4 ps at the end of the first build). The paths are
  full-adder chains from SLVT launch flops, with the capture flop's clock
  about 50 ps earlier than the launch's. Synthesis at 666 ps and the repair
  stages closed them (+14.1 ps); no useful skew or placement change was
  needed. The signed-off slice is 10.4% SLVT by the project's count (the
  first build, at the base's shares, was 28.9%), against 32%.
- pout_ready into the output FIFO's clock gates (top, -17.0 ps at the end of
  the first build, 25 gates). Each of these leaf gates clocks about ten
  ``u_pout.out_data`` registers and sees the clock well before the registers
  that the 355 ps port budget counts from. The clock-gate ECO of the top
  (``flow/top/gate_eco.tcl``: SLVT for a gate whose enable keeps less than the
  ECO's 20 ps margin) took it to -10.8 ps; its setup fell by only 6 ps. The
  useful-skew stage after the repair (``flow/top/gate_skew.tcl``) then
  delays the clock of each leaf gate whose enable comes from a top input and
  misses, with BUFx2 cells ahead of its clock pin, by ``S1500_GATE_SKEW`` at
  SS. A first version that picked every gate under the margin also delayed
  ``u_pout.u_gate.u_icg``, the FIFO's RTL gate over 4,443 registers; the
  stage now moves only gates of at most 32 registers whose enable comes from
  a port. With 50 ps (two buffers) the top met its own timing with +14.6 ps,
  but its first whole sign-off (top_1500_signoff_1, stopped once it had
  failed) failed ``clocks``: port_skew/func/SS, ``u_pout.out_data[58]`` at
  617.5 ps against a mean of 579.5 ps, 37.9 ps where 5% of the period allows
  33.3 ps, 110 of 538 port registers over. The FIFO's output registers are
  port registers, so the skew is now one buffer, 30.1 ps at SS; the gates'
  enables then met after the clock-gate ECO (+9.3 ps on the final top).
- Merge chain (slice pins to ``u_pout``, -73.1 ps at route before the ECO):
  closed by the base's ECO stage, as in the base.
- Core-clock outputs' hold over both levels: the final revision's port hold
  ECO runs as the top's last stage (flat timing of both routed levels at FF
  reads each output's hold; the ECO holds it by the gap, at most 37.7 ps).

Clock
-----

- SRAM clock lead at FF against the plan's 45 ps. The slice's tree stage
  reports it on placement wires after every tree build: 53.6 ps (first
  build), 48.0 ps (derived shares with ``gin_data`` at 0.62), 39.0 ps (the
  signed-off slice). ``make sram-lead-1500`` (``flow/slice/sram_lead.tcl``)
  measures it on the routed slice on extracted wires, by the earliest
  register that drives each SRAM as built: 23.8 to 38.5 ps at FF, against
  46.2 to 65.2 ps in the base slice by the same script. SRAM input hold at FF
  is +19.9 to +30.9 ps (base +23.3 to +56.1 ps), and the slice's sign-off
  hold at FF is met. The register branch below the SRAM tap is LVT in every
  build (the tree is built of LVT buffers, and the clock-gate ECO swaps only
  gates, none in the signed-off slice); the register tree came out about
  20 ps shorter at FF than the base's. A read of each SRAM on placement
  estimates and on extracted wires in one session (``final`` stage, FF;
  one-off script beside ``flow/slice/sram_lead.tcl``) gave the rest: the
  SRAMs' clock arrives 14 to 16 ps later on extracted wires than the estimate
  (base: 1 to 3 ps), while the launch registers move by 2 ps or less. The
  entry gate's output net, which feeds both the SRAM branch's row buffers and
  the register tree's root, is 179.9 um long in the speed grade's slice (40.0
  um of it on M6) against 143.8 um in the base's, since the tree builder put
  the root buffer of the register tree on it elsewhere. On placement
  estimates the lead stays 39.0 to 39.2 ps from the tree stage through global
  routing. No fix was tried: moving the lead by about 21 ps at FF means either
  a register tree some 35 ps later at SS, which takes insertion past the
  650 ps limit over both levels (616.4 ps now), or a new SRAM branch and
  entry-gate net, which relays the slice and the top and both sign-offs. The
  lead is a miss against the plan, and open; SRAM input hold at FF is met
  (+19.9 ps at worst).
- Top's register branch line. With the base's 140 um line the routed speed
  grade's top flops sat 12.0 ps (SS) and 6.1 ps (FF) before the slices' flops
  (``make clock-offset-1500``, flat timing without derates). A 145 um line
  took that to 6.1 and 1.3 ps, but the port hold ECO then added about 67 ps of
  hold buffers on ``pout_data`` outputs, and flat timing read those outputs
  29.6 ps short of setup at SS; the line stays at 140 um.

Flat timing of the outputs
--------------------------

The project's flat timing check (``make flat-timing``, both routed levels
linked flat, every corner and mode) reads the ``pout_data`` outputs short of
setup at SS in every top build at 666 ps, while the top alone, and sign-off,
which times the top with the slices' views, meet them. The budget counts
from the mean clock arrival at the block's registers: in flat timing the
reference register is a slice's, whose clock path parts from the output
FIFO's at the ``clk`` pin, so the 5% derate on about 600 ps of clock path on
either side gets no common-path credit. The top alone takes a top register
that shares the FIFO's branch. The outputs' hold at FF is read the same way,
and the port hold ECO mends it with hold buffers (an HB1xp67 is about 68 ps
at SS and 25 ps at FF), which the outputs' setup then pays for.

===========================  ===============  =================  ================  ==========
top build                    gate skew (SS)   flat setup, SS     flat hold, FF     port ECO
===========================  ===============  =================  ================  ==========
first, 140 um line           up to 97 ps      +2.9 ps            +7.6 ps           36.6 ps
145 um line                  as first         -29.6 ps           +2.0 ps           34.4 ps
leaf gates only              50 ps            -8.7 ps            +3.8 ps           37.7 ps
leaf gates only              80 ps            -18.9 ps           +3.8 ps           11.1 ps
leaf gates only, signed off  30 ps            -16.8 ps           +3.8 ps           37.3 ps
===========================  ===============  =================  ================  ==========

The first build passed flat timing, but its gate skew stage delayed some
FIFO gates by up to 97 ps, more than the 50 ps that failed sign-off's port
skew below, and also gates that a port does not enable; it was not signed
off. "Port ECO" is the largest hold gap that the port hold ECO took from flat
timing. Flat hold's worst, +3.8 ps, is inside the slices in every build.

Port ECO
~~~~~~~~

A read of the signed-off pair (top_1500_signoff_2's layout) port by port
(flat timing of both levels at SS and FF, and the top alone with the slices'
views) showed where the outputs' setup went. ``pout_data[75]``, the worst at
-16.8 ps flat, met setup by +17.0 ps alone, where 38.8 ps of common-path
credit came from the FIFO's branch shared with the top's reference register;
its hold was +38.0 ps flat and +72.0 ps alone at FF. Its path ran
``u_pout.out_data[75]`` (69.6 ps clock to output at SS), an inverter
(13.8 ps), ``rebuffer13232`` (89.0 ps) and the output buffer (46.0 ps).
``rebuffer13232`` was a BUFx2 up to the routed stage and an HB1xp67 delay
cell after the ECO stages, whose repair had sized it for hold against the
top's own output reference. Every output that failed flat setup kept at least
30.5 ps of flat hold at FF, so the delay cells were not needed for either
level's hold.

The top's last stage therefore ends with a port ECO (``flow/top/port_eco.tcl``,
after the port hold ECO, speed grade only). Two flat sessions of both routed
levels (``flow/top/flat_port_slack.tcl``, at SS and at FF, with the
specification's uncertainty and derates) write each core-clock port's worst
slack, setup and hold. The top's own session then sets each port's input or
output delay, for setup and hold apart, so that it reads the port's slack as
flat timing does wherever flat timing reads it worse (a few rounds bring each
port within 0.5 ps, since the reference's mean arrival is taken again on the
extracted wires), and repairs on the routed database with the ECO stages'
margins (20 ps setup, 4 ps hold). The delays stand only in that session; the
final reports and the written constraints are the top's own.

In the build that followed, flat timing read all 516 ports worse for setup
(up to 39.1 ps) and 258 for hold (up to 36.2 ps). The repair resized 284
cells (135 by flavour, the output paths' delay cells among them), added 184
buffers and one hold buffer, and ended at +0.6 ps setup and +5.3 ps hold
against flat timing's port figures; it could not reach the 20 ps margin on
the ``gin_data`` inputs. The top alone read +11.3 ps setup and +5.3 ps hold on
the final database.

===============================  ===========================  ===========================
flat timing of both levels       top_1500_signoff_2's layout  with the port ECO
===============================  ===========================  ===========================
``pout_data`` setup, SS          -16.8 ps (143 ports < 0)     +7.0 ps
core-clock inputs' setup, SS     -1.6 ps (``gin_data[223]``)  +0.2 ps (``gin_data[134]``)
``pout_data`` hold, FF           +23.9 ps                     +18.1 ps
inputs' hold, FF                 +9.5 ps                      +9.5 ps
whole check (make flat-timing)   FAIL, -16.8 / +3.8 ps        PASS, +0.2 / +3.8 ps
===============================  ===========================  ===========================

The port figures come from one-off flat sessions at SS and FF (the flat
timing check's design, constraints and derates, without the SRAM's derate,
which these paths do not meet; the script is not in the repository), except
the last row and the inputs' +0.2 ps, which are ``make own-checks-1500``'s. The inputs' setup
over both levels keeps +0.2 ps: thin, and met.

Sign-off runs
-------------

Whole runs with ``--record``, one at a time, from the working tree (report
excerpts below; ``runs/signoff.csv`` holds the figures):

======================  ===============  ===========  ===========================================
run                     level            verdict      setup SS / hold FF, IR, clock-pin slew TT
======================  ===============  ===========  ===========================================
slice_1500_signoff_1    pme_slice_1500   PASS         +15.4 / +4.3 ps, 0.57%, 48.8 ps (``gin_data``
                                                      share 0.62, since rebuilt)
slice_1500_signoff_2    pme_slice_1500   PASS         +0.1 / +4.1 ps, 0.57%, 46.7 ps
top_1500_signoff_1      pme_top_1500     FAIL         clocks: port_skew/func/SS 37.9 ps (at most
                                                      33.3), stopped after about an hour
top_1500_signoff_2      pme_top_1500     PASS         +15.5 / +0.9 ps, 1.47%, 26.3 ps (flat timing
                                                      of the outputs failed, see above)
slice_1500_release_1    pme_slice_1500   PASS         as slice_1500_signoff_2, release bars
top_1500_signoff_3      pme_top_1500     PASS         +18.0 / +0.6 ps, 1.47%, 26.3 ps (port ECO)
======================  ===============  ===========  ===========================================

slice_1500_signoff_2::

    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.000141 ns, seq_cmd[10] to cmd_q[10]$_DFFE_PP_/D
      output_setup/func/SS: 0.050724 ns, u_xbar.xb_out_data[60]$_DFFE_PP_/QN to xb_out_data[60]
      hold/func/FF: 0.004111 ns, u_xbar.pout_data[220]$_DFFE_PP_/QN to u_xbar.g_channel[1].rdata1_q[35]$_DFFE_PP_/SI
    PASS  mutants      all: 90 % (27 of 30), control: 90 % (18 of 20)
    PASS  coverage     lines 100 % (762 of 762), branches 100 % (294 of 294)
    PASS  frozen       pins, pin_order, outline: 0 changes
    SIGNOFF PASS pme_slice_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

top_1500_signoff_2::

    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.015483 ns, gin_data[223] to u_gin.chain_data[0][223]$_DFFE_PP_/D
      output_setup/func/SS: 0.051738 ns, u_pout.out_data[240]$_DFFE_PP_/QN to pout_data[240]
      hold/func/FF: 0.000897 ns, pout_ready to u_pout.skid_select[0]$_DFF_P_/D
    PASS  clocks       16 of 16 items passed
    PASS  ir           drop/VDD 1.0756 %, drop/VSS 1.4706 % (at most 2.2)
    PASS  mutants      all: 86.667 % (26 of 30), control: 70 % (14 of 20)
    PASS  levels       pme_slice: build/signoff/pme_slice_1500/report.json says PASS
    SIGNOFF PASS pme_top_1500: 30 passed; not applicable: antenna, rebuilt, faults, record

top_1500_signoff_3 (the layout with the port ECO, ``runs/signoff.csv`` holds
its figures)::

    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.018012 ns, gin_data[134] to u_gin.chain_data[0][134]$_DFFE_PP_/D
      output_setup/func/SS: 0.074433 ns, u_pout.out_data[136]$_DFFE_PP_/QN to pout_data[136]
      hold/func/FF: 0.000551 ns, pout_ready to u_pout.skid_select[0]$_DFF_P_/D
      output_hold/func/FF: 0.074648 ns, u_pout.out_data[62]$_DFFE_PP_/QN to pout_data[62]
    PASS  clocks       port_skew/func/SS/clk 21.4 ps (at most 33.3), slew/func/TT 26.3 ps
    PASS  ir           drop/VDD 1.0756 %, drop/VSS 1.4706 % (at most 2.2)
    PASS  mutants      all: 86.667 % (26 of 30), control: 70 % (14 of 20)
    SIGNOFF PASS pme_top_1500: 30 passed; not applicable: antenna, rebuilt, faults, record

Its hold at FF, +0.6 ps on ``pout_ready`` into the skid select register, is
with the slice's setup (+0.1 ps) the thinnest figure of the speed grade; the top's own ECO stages read that
path at +5.3 ps. The run took 60 minutes; the machine's used memory,
sampled every 30 s, was highest at 29.6 GB, during the gate-level
simulation.

In top_1500_signoff_2 the top's hold at FF was +0.9 ps, on ``pout_ready`` into the FIFO's skid
select register, which the top's ECO stages read at +5.2 ps. Under the release
bars, slice_1500_release_1 (``signoff run signoff/pme_slice_1500.toml
--release``) gave SIGNOFF PASS with the same figures, its record check 19 of
19 against ``runs/signoff.csv``. The top was not run under the release bars.

Base layouts
------------

The two constraint files are the only files of the 1.0 levels that the speed
grade changed; without its variables they give the base's values. After the
change the base slice and top were laid out again from synthesis and came
out with the release DEF MD5s (``2be6780937973140a70225559d9225e5``,
``db8f906456fd4e2737bb2a703e66963b``), and the final revision's DEFs stayed
``9e9b6e045c0ea8ce38c280a662aacc01`` and ``4b2add435badb473df32ec05e97073bb``.
The base's GDS files kept their SHA-256 (slice ``1faab04d...``).
A run of ``.ci/run`` alone from a fresh clone at commit e6369a7 with an empty
HOME (1,668 s, exit 0) laid out all six levels from synthesis with the
committed constraints, and its DEFs had the MD5s above for the 1.0 levels and
those of the signed-off speed grade (slice
``d5ff96ca7c20e728c09c3b33c269999e``, top
``bcc85ab3555b4d9e6c6c7d1cb2a5109c``).

With the port ECO, ``.ci/run`` alone from a fresh clone at commit 403c4bc
with an empty HOME (1,866 s, exit 0) gave the same 1.0 DEFs, the same slice
and the port-ECO top (``de4d8cdeab7f95c6c82192099fe7b26e``, as signed off in
top_1500_signoff_3 and top_1500_release_1). The speed grade's branch took
about 12 minutes after the mutants, against about 10 before; its gate read
the top at +11.3 ps setup (SS) and +5.3 ps hold (FF) with no router
violations.
