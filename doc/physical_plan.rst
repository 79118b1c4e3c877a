kirkby-pme physical plan
========================

The die holds eight copies of the hardened slice (``pme_slice``) in two rows of
four, with a horizontal strip of top logic (``pme_top``) between the rows. Every
slice turns its port edge towards the strip. The strip carries the transpose
crossbar and the sequencer at its centre, the grid-in path from its west end
and the potential-out path to its east end. Its height is set by the wires
that run along it, not by its cells.

Inside a slice, twenty SRAMs stand in two rows of five facing pairs. The lanes,
the bank scheduler, the bank crossbar and the port registers sit in the central
channel between the rows.

Slices route on M1 to M6 and the top on M1 to M7. The process is ASAP7, and the
timing figures quoted below come from the kit's NLDM Liberty at SS (0.63 V,
100 C) and FF (0.77 V, 0 C), named where they are used. Wire delays use the
platform's per-layer resistance and capacitance. Figures that only a run can
give are marked **pending**, with the run that fills them in.

Size
----

The plan's estimate was about 300,000 placed cells and 160 SRAMs. With
``LANES`` at 2 the die holds about 362,000 synthesized cells and 471,000
placed ones (clock tree, repair and hold buffers included, taps and fill
left out):

=========================  ===========  ==========  =====
level                      synthesized  placed      SRAMs
=========================  ===========  ==========  =====
slice, each                42,294       53,068      20
top's own cells            23,858       46,231      0
die, eight slices and top  362,210      470,775     160
=========================  ===========  ==========  =====

One lane would come nearer the estimate (about 252,000 synthesized cells) but
needs 75,776 cycles for the 32x32x16 pair against the specification's 56,000,
so the size was corrected to what was built rather than the design cut. The
counts are the sign-off figures of runs slice_signoff_3 and top_signoff_3
(synthesized cells without the SRAMs, placed cells without taps and fill).

Die
---

=====  ======  ======  ===========
slice  row     column  orientation
=====  ======  ======  ===========
0-3    north   0-3     R0
4-7    south   0-3     MX
=====  ======  ======  ===========

Slice ``s`` sits in column ``s mod 4``, counted from the west. The north row is
upright with its port edge to the south, and the south row is mirrored about
the x axis, so both face the strip and keep their pins in the same west to east
order. The slices of a row step by 200.448 um, the first multiple of 0.432 um
above the slice width plus 10 um. The step 0.432 um is the least common
multiple of the site width and the M5 pitch, so every copy keeps its M5 pins
on the top's tracks. The channels between slices are then 10.098 um, within
the specification's 12 um. They have no cell rows and serve as routing space
only.

The die follows from the slice outline (see Outline below), the slice pitch and
the strip (runs/top_placement, Floorplan):

=========================================  =================
dimension                                  um
=========================================  =================
slice outline                              190.35 x 221.13
slice pitch in a row                       200.448
channel between slices                     10.098
strip between the rows                     76.68
slice rows to the north and south edges    2.16
slice rows to the east and west edges      5.184
die                                        802.062 x 523.260
=========================================  =================

The die covers 419,687 um2. The east and west margins are half a channel,
rounded up to 0.432 um, and every height is a whole number of 0.27 um rows.

Strip
~~~~~

The strip holds, from west to east:

- the grid-in input register at the west edge, then the grid-in chain with a
  register stage under each slice column
- the crossbar registers, the sequencer and the APB register file at the
  centre, below the channel between north slices 1 and 2
- the potential-out merge chain, its FIFO and output register at the east edge

The strip's height comes from the wires crossing its centre. At the crossbar's
west boundary (the east one is the same):

=========================================  =====
wires along the strip                      count
=========================================  =====
crossbar, 4 slices x (129 out + 129 in)    1,032
grid-in, data and the east slices' valids    260
potential-out, data, valid and 4 credits     261
sequencer to 4 slices                         28
resets, scale flags and scan, about           30
total                                      1,611
=========================================  =====

These run on the horizontal layers M4 (48 nm pitch, 20.8 tracks/um) and M6
(64 nm pitch, 15.6 tracks/um), which give 36.5 tracks per um of strip height.
M2 stays with the cells, and the top's grid runs on M7 and above, so it takes
no horizontal tracks in the strip. At 70% of the tracks the strip must be at
least 1,611 / (0.7 x 36.5) = 63 um high. We take 76.68 um (284 cell rows),
which puts the centre at 58% and leaves room for the crossbar's own wiring
between its register columns.

Top pins
~~~~~~~~

=========================================  =====  ======  ==================================================
interface                                  edge   layer   position
=========================================  =====  ======  ==================================================
``gin_*``                                  west   M4, M6  on the strip
``pout_*``                                 east   M4, M6  on the strip
``clk``, ``pclk``, ``rst_n``, ``presetn``  north  M7      middle of the channel between north slices 1 and 2
``apb_*``                                  north  M5      over the channel between north slices 1 and 2
``scan_*``                                 north  M5      over the channel between north slices 2 and 3
=========================================  =====  ======  ==================================================

The 258 grid-in pins need 50 um of the strip's 76.7 um at a pitch of four M4
tracks, and so do the potential-out pins. The 81 APB pins fit the 10.1 um
channel on M5 alone (210 tracks), and their wires run down the channel beside
the clock trunk to the register file. The APB and scan pins keep off M7
because the top's M7 straps run over the same edge and a pin could fall under
one. APB and scan run at 100 MHz, so the 260 um from the pins to the strip's
centre costs nothing.

Slice
-----

The SRAM (``fakeram_256x128``) is 16.72 x 84.0 um (1,404.5 um2), with all 267
signal pins on one long edge on M4. It blocks M1 to M4 over its whole area.

SRAM rows
~~~~~~~~~

The two macro rows stand on the core's south and north edges, and the
central channel between them holds the lanes, the scheduler, the bank crossbar
and the port registers. The south row is the near row, next to the port edge.

Each row holds five facing pairs. In the near row the west macro of a pair is
placed MY and the east one R0, so their pin edges face each other across a pin
channel. The far row is mirrored about the x axis (R180 and MX), so that the
clock pins at the ends of the pin edges face the central channel in both rows,
where the SRAM clock branch reaches them (runs/slice_route, Clock tree). A pin
channel holds the pair's shared registers: write data, read data, the two
addresses and the enables. Neighbouring pairs stand back to back, since those
edges carry no pins. Cell rows stop 0.27 um from every macro.

- A-B pairs: bank ``b`` of grid A and bank ``b`` of grid B. Banks 0 to 3 take
  the near row and 4 to 7 the far row, both from the west.
- G pairs: the east end of each row, beside the spectral unit. The two G banks
  in a pin channel must differ in both bits of the G bank number (banks 0 and
  3 in one, 1 and 2 in the other). A G load writes two banks that differ in
  bit 0, and the two lanes read two banks that differ in bit 1, so any other
  pairing puts two accesses on one shared bus.

The pin channels are 4.192 um wide. Inside the halos that leaves 3.65 um, which
fits two SDFHx1 columns (1.35 um each) and keeps room for the hold buffers at
the SRAM inputs. The core width follows from the rows, rounded up to the site
width, and the core sits 1.08 um inside the outline:

``W_core = 5 x (2 x 16.72 + 4.192) = 188.16 um``, that is 188.19 um on the
site grid, and 190.35 um for the slice.

Outline
~~~~~~~

The outline is fixed at base RTL freeze for the specification's 59% starting
utilization, taken as the standard-cell area over the core less the macros.
The cell area is counted after the scan swap, because every flop grows from its
synthesized size (DFFHQNx1, 0.2916 um2) to SDFHx1 (0.3645 um2):

``A_scan = A_synth + sum over flops of (scan area - synthesized area)``

``A_core = 20 x 1,404.5 + A_scan / 0.59``

``H_core = A_core / W_core``, rounded up to whole cell rows (0.27 um)

``make outline-slice`` evaluates these on the synthesized slice and writes the
outline as a generated file of the slice flow (``flow/slice/outline.tcl``),
which the floorplan reads. The outline is now fixed:

=====================================  ==================================
figure                                 value
=====================================  ==================================
synthesized cells                      43,061, of which 11,869 flops
synthesized cell area ``A_synth``      6,854.6 um2
scan growth of the flops               864.4 um2
scan-replaced cell area ``A_scan``     7,719.0 um2
``A_core``, 28,090 + 7,719.0 / 0.59    41,173 um2
core                                   188.19 x 218.97 um
slice outline, 1.08 um margin          190.35 x 221.13 um (42,092 um2)
central channel height                 50.9 um
utilization after the scan swap        58.5% (runs/slice_placement)
=====================================  ==================================

The cell area came out half as large again as the planning estimate of
5,000 um2 for 34,000 cells. The macro rows fix the width, so the outline took
all of the difference in height, and the central channel is 50.9 um high
instead of the estimated 26.4 um. It holds nearly every cell outside the pin
channels:

======================================  ===========
region                                  area (um2)
======================================  ===========
pin channels, 10 x 4.192 x 84             3,521
central channel, 188.19 x 50.9            9,580
all placeable, core less macros          13,118
======================================  ===========

Slice pins
~~~~~~~~~~

The 805 port pins stand on M5 along the south edge, which faces the strip, and
run over the near row to the port registers in the central channel. The pin
placer orders them. ``clk`` is fixed at the middle of the edge, where the
top's tree taps it. No other edge carries pins. The south row is mirrored only
about the x axis, so all eight copies keep one west to east order.

Crossing the near row
~~~~~~~~~~~~~~~~~~~~~

Every wire between the central channel and a pin channel of the near row, and
every port wire, crosses the near row's inner edge. Over the macros only M5
runs across that edge, and M3 only inside the pin channels. We hold every SRAM
row edge to 70% of its vertical tracks.

==============================================  =====
wires across the near row's inner edge          count
==============================================  =====
5 pair buses x (128 + 128 + 8 + 8 + 4)          1,380
port wires                                        805
total                                           2,185
==============================================  =====

The core's 188.19 um give 3,920 M5 tracks. The grid's M5 straps (a VDD and a
VSS strap of 0.12 um, seven times across each 37.6 um pair) take 13.4 um with
their spacing, which leaves 3,641 tracks. The crossing uses 60% of them
against the limit of 70% (2,549 wires), or 52% with the 582 M3 tracks of the
pin channels. The far row's inner edge carries only its own 1,380 bus wires
(38%).

At a vertical cut beside the middle pair, four pair buses (1,104 wires) run
east or west. The 50.9 um central channel has about 1,860 horizontal tracks on
M4 and M6 before the straps, so the buses take 59% of them. M6 over the macro
rows, with about 2,200 tracks after the straps, is left to the router for the
buses to the outer pairs.

In the routed slice, wires cross the near row's inner edge on 2,402 of the
3,640 free M5 tracks (66.0%), and on 3,130 of 4,222 with the pin channels' M3
(74.1%, above the 70% that we aimed at). Global routing ends without overflow
and detailed routing without violations (runs/slice_route, Stages of the final
run), so the macros keep their rows. The fallback, which turns the macros R90
into two columns of stacked facing pairs around a vertical central channel,
was not needed.

Clocks
------

Tree
~~~~

- ``clk`` enters on M7 at the north edge, in the middle of the channel
  between north slices 1 and 2.
- The trunk runs down that channel to a root buffer at the middle of the
  strip, about 262 um below the pin. The channel has no rows, so the trunk
  has no buffer before the root.
- From the root, a buffer for each half of the strip, halfway between its two
  slice columns, feeds a tap in each column under the slice clock pins. Each
  tap feeds the north slice and the south slice that face each other across
  the strip, about 38 um from each pin. The root is about 300 um of wire from
  every tap.
- The top's registers hang on a tree of their own from the trunk, beside the
  slice tree. It is built with cloned clock gates, in clusters of at most 16
  registers within 35 um, to a 45 ps slew aim. The first routed top read up
  to 71 ps at the clock pins of the output FIFO at TT, against the 60 ps limit,
  behind leaves of 22 to 24 registers in 60 um clusters.
- A line of delay buffers ahead of the register tree matches its mean arrival
  to that of the slices' registers. The slices' figure is their clock pins'
  arrival plus the latest insertion in the slice's timing view, less half of
  the 26 ps over which the slice's registers spread (runs/slice_route, Clock
  tree).
- In each slice the clock passes the entry gate, then the slice tree, the unit
  gates (per lane and for the spectral unit) and the gates that synthesis
  infers on register enables.

The longest top route is about 262 + 300 + 38 = 600 um on the fixed die,
against about 740 um from a pin on the west edge (575 and 730 um on the
estimated outline).

========================================  ============
stage (SS, LVT)                           estimate ps
========================================  ============
top route, 600 um                         200
slice entry gate, ICGx4                    50
slice tree to the unit gates, 290 um      115
unit gate and leaf buffers                125
insertion                                 490
========================================  ============

The stage delays come from the kit's INVBUF and SEQ libraries in LVT at SS
(BUFx12f is about 37 ps a stage with 100 um of M7 and the next buffer as its
load, and ICGx4 about 50 ps into 23 fF). The estimate leaves about 160 ps
under the specification's 650 ps for the idle gates near the root and for
balancing.

In the routed slice the clock reaches the registers 306 to 332 ps after the
slice clock pin at SS, against the 290 ps estimated for the three slice stages
(runs/slice_route, Clock tree). On the routed top the clock reaches the
top's registers at 593 ps at SS with 26.1 ps of skew among them, and the
registers of both levels at most 598.0 ps after the pin (runs/release_base).
The top's registers hang on a line that runs 140 um along the strip and back,
so that they hold wire in the same share as the slices' branch and track the
slices from SS to FF (runs/top_clock_line).

We split the specification's 120 ps of skew as 30 ps between the slice clock
pins, 60 ps inside a slice, and 30 ps for OCV between branches.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins hang on a branch that leaves the slice tree ahead of the
register leaves, so they are clocked earlier by at least 45 ps at FF. The
SRAM's only view is typical and keeps its 50 ps hold at every corner, while
the buffers speed up at FF, so the lead is set and checked at the fast corner.

With a branch delay ``d`` to the SRAM pins and ``d + lead`` to the launching
register, hold at an SRAM input needs

``0.95 (d + lead + t_cq) >= 1.05 d + 50 + 8``

with 5% OCV and 8 ps of hold uncertainty. Flops and clock gates are LVT. At FF
the SDFHx1's shortest clock to output is about 31 ps (asap7sc7p5t_SEQ_LVT_FF,
10 ps clock slew into 1.44 fF). With ``d`` of 30 ps this asks for a lead of
33 ps, so 45 ps leaves about 11 ps of margin. The same buffers are about 1.65
times slower at SS (BUFx4 and BUFx12f in the INVBUF libraries), so the lead is
about 75 ps there. The pin channels keep room for hold buffers in case the
lead falls short. In the routed slice the lead is 46.4 to 67.0 ps at FF and
88.4 to 109.4 ps at SS (runs/slice_route, Clock tree).

The lead also helps the read path. Read data appears 218 ps after the SRAM's
clock, 240 ps with the 10% derate that its typical-only view takes. It
therefore reaches the pin-channel register about 165 ps after the register
leaves' clock edge at SS, well inside the stage.

Clock gates
~~~~~~~~~~~

- The entry gate of each slice sits in the central channel above the clock
  pin.
  Its enable register runs on the clock ahead of the gate, so the gate can
  open again.
- Below it: one gate per lane, one for the spectral unit, and the gates that
  synthesis infers on register enables of 32 bits or more
  (runs/slice_synthesis, Clock gates).
- In the top: gates on the crossbar and on the potential-out chain outside
  their phases.
- Every gate takes ``scan_en`` on its test enable, and the domain's
  synchronized reset is ORed into every functional enable.

With all eight entry gates closed, the clock still reaches the trunk, the
strip's tree and the top's registers without an enable. That is the idle load.

Stage budget
------------

A register-to-register stage at SS has 709 ps. We take the scan flop SDFHx1 in
LVT from asap7sc7p5t_SEQ_LVT_SS: its clock to output is 90 ps with a 40 ps
clock slew into 5 fF, and its setup is 25 ps with 40 ps slews on data and clock
(30 ps at an 80 ps data slew). OCV is 5% late on the data path and on the
launch clock, and 5% early on the capture clock, over the part of the clock
path that the two registers do not share.

=========================================  ===========  ===========
item (ps)                                  in a slice   across top
=========================================  ===========  ===========
period                                     709          709
setup uncertainty                          -21          -21
setup, SDFHx1 LVT                          -25          -30
10% of the uncommon clock path (150, 350)  -15          -35
left for clock to output, logic and wire   648          623
after 5% on the data path (/1.05)          617          593
clock to output                            -90          -90
logic and wire                             527          503
=========================================  ===========  ===========

We cut pipelines to 525 ps inside a slice and 500 ps on paths across the top,
where the registers share only the trunk and about 350 ps of clock path is
uncommon.

The top repairs setup at global routing but leaves hold to the ECO stage, on
extracted wires. On global routes the output FIFO's gated clock branches read
about 115 ps later at FF than extraction gives. Hold repair there put three
hold buffers on every input from a slice to the FIFO, which cost 65 ps of
setup in the first whole sign-off run of the top.

Margins for the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision adds about 8% of logic to the slice in the same outline,
on the butterfly write-back path: a stage shift of 0, 1 or 2 bits in place of
the fixed halving in the DIT sum and difference, and the flag detection that
loads the lane's result registers. The base keeps these margins for it, all
at SS on the routed slice of run slice_signoff_2, from the project's own
timing of the extracted netlist (the slice alone, as flat timing reads it):

==============================================  ========  ==============================
endpoint group (SS)                             slack     path
==============================================  ========  ==============================
lane output word, ``out_word``                  +28.0 ps  write-back from the DIT butterfly
lane result register, ``result_b``              +40.4 ps  DIT difference
lane result register, ``result_a``              +63.8 ps  DIT sum
worst register path, multiplier sum             +13.5 ps  not on the write-back path
worst path in sign-off, input ports             +2.0 ps   ``gin_data`` and ``scan_in`` budgets
==============================================  ========  ==============================

A 3:1 shift select is one level of AO222 or two of mux, about 20 to 25 ps at
SS. The result registers hold that, but ``out_word`` would keep only 3 to 8
ps. The shift amount is fixed for a whole stage, so its select comes from a
register and only the data passes the new level. The patch must therefore
take the shift ahead of the output word's register by a pipeline stage or
split that register's input mux, and take the flags from the result
registers one cycle later. The +2.0 ps in sign-off sits on port paths that
the final revision does not change.

Below those slacks the flow keeps the margins it closes against: 21 ps of
setup uncertainty and 8 ps of hold uncertainty in the constraints, 5% OCV on
cells and wires (10% on the SRAMs' typical-only view), and 2 ps of setup and
hold margin in the slice's ECO stage. Hold inside a slice reads 4 to 6 ps
worse in flat timing than alone, and the routed slice holds +5.3 ps at FF in
sign-off, so the final revision's ECO must keep its hold margin at 2 ps or
more. The starting utilization rises from 59% to about 64%, which leaves the
legalizer less room near the lanes. The slacks above count before that.

Final revision layout
~~~~~~~~~~~~~~~~~~~~~

The final revision keeps the base's floorplan at both levels and is laid out
as an ECO of it (``eco/final/layout.mk``): each level reads the die, rows,
tracks, pins, SRAM or slice places and taps from the base's routed DEF, then
runs the base's own stages, and one stage of its own closes it. The grid is
built again by the base's script and comes out the same; the places check
holds SRAMs, slices, pins, die and supply wires to the base. The standard
cells are placed anew, since the patch touches all 16 lanes.

- The final slice starts at 61.7% by the utilization check (66.0% by the
  placer's count) against the base's 58.5%, and ends at 68.7%. Placement
  density goes from 0.70 to 0.76.
- The margins above held on the write-back path: the final slice's worst
  paths were the input register's clock-gate enables from ``gin_valid``, not
  the lanes. The slice's ECO stage gives those five gates the SLVT flavour of
  the same footprint.
- The final slices clock their registers about 20 ps later behind their
  pins than the base's, at SS and FF alike, so the top's register branch
  takes a longer wire line than the base's 140 um: 160 um on the final top's
  placement after the RTL mends. The top's registers then sit 7.8 ps (SS)
  and 5.1 ps (FF) after the slices' in flat timing. The line's routed delay
  does not follow its length closely (150 um left them 18 ps early on the
  same placement), so a new placement needs the reach read again.
- The few picoseconds left at the core-clock outputs are mended by the top's
  last ECO stage, which holds each output that flat timing of both routed
  levels at FF reads under its margin by what it reads it short of the top's
  own figure (21 outputs, at most 25.8 ps), and repairs to the usual margin.

Figures and runs are in the run records *Final revision layout ECO* and
*Final top clock line*.

Crossbar
~~~~~~~~

The crossbar takes four cycles from the sending slice's ``xb_out_data``
register to the receiving slice's ``xb_in_data`` register, through three top
registers. The first two sit at the centre of the strip, on either side of the
exchange mux, and the third sits in the strip beside the receiving slice's
port. The distances were taken on the estimated outline, which has the width
of the fixed one.

===================================================  ===========  ==========
segment                                              longest um   estimate
===================================================  ===========  ==========
slice output register to input register at centre    340          185 ps
input register through the exchange mux              30           logic
mux register to the register beside the receiver     330          180 ps
that register to the slice input register            15           short
===================================================  ===========  ==========

Every segment is under 400 um. The wire estimates take BUFx8 repeaters every
100 um on M6 (about 54 ps each at SS), which leaves more than 300 ps of the
500 ps stage for detours around the crossbar. The latency is the same for
every pair of slices, including a slice's exchange with itself in round 0.

Top ports
~~~~~~~~~

Port delays count from the mean clock arrival at the block's registers,
because the tiles' clocks are balanced with the block's on the same spine.

- Grid-in: 709 - 285 - 21 - 25 leaves 378 ps (360 ps after OCV) from the pin to
  the input register, which sits at the west edge.
- Potential-out: 709 - 355 - 21 leaves 333 ps, so after OCV and 90 ps of clock
  to output about 225 ps remain from the output register to the pin. That
  register sits at the east edge.
- APB: 4.0 ns in and out of the 10 ns period.

Every signal port meets one buffer next to its pin, and later repairs must
keep it. Setup repair would otherwise remove it on a tight path and leave the
port driving logic directly. ``scan_mode`` is under case analysis, so
buffer insertion leaves it out, and it gets a buffer of its own.

Power grid and IR drop
----------------------

The specification allows 3% static drop per rail, 18.9 mV at 0.63 V. We share
it as 0.8% (5.0 mV) inside a slice and 2.2% (13.9 mV) in the top, because the
two drops add.

- Slice: M1 and M2 rails under the cells, M5 straps, and M6 straps, which are
  the slice's supply pins. The macros connect to the grid from their M4 pins.
- Strip: the M1 and M2 rails climb straight to M7 straps (0.544 um wide at a
  10.368 um pitch). The strip has no straps on M3 to M6, so M4 and M6 keep
  their tracks for the crossbar and the grid buses.
- Over the die: M8 and M9 straps, 1.6 um wide at a 12.96 um pitch.
- Over each slice: a denser M7 mesh (0.544 um at a 4.32 um pitch), joined to
  the slice's M6 straps at every crossing, so each slice is fed across its
  whole area.
- Bumps: a 40 um checkerboard with VDD and VSS alternating. Each bump feeds
  the M9 straps of its net under its 16 um pad, and these feed points are
  written from the routed layout for the drop analysis.
- Each SRAM is taken at 2 mW, 3.2 mA at 0.63 V. That is 63 mA a slice and
  0.51 A for the die's 160 macros, before the standard cells. The routed slice
  draws 148 mW in all (run slice_signoff).

The top's drop analysis draws a block's current at the centre of each of the
block's pin shapes. The slice's hand-off LEF therefore gives each M6 supply
strap as segments of 4.32 um, one pitch of the M7 mesh above it. With one shape
per strap, the whole slice current entered at the middle column of each strap.

=====================================  ======  ========  =================================
static drop, worse rail                share   measured  run
=====================================  ======  ========  =================================
slice                                  0.8%    0.51%     slice_signoff
top, one pin shape per strap           2.2%    4.38%     first whole sign-off of the top
top, strap pins in 4.32 um segments    2.2%    1.11%     drop check of the same layout
=====================================  ======  ========  =================================

Idle power and threshold voltages
---------------------------------

The specification allows idle standard-cell power (clock running, no grid
pending) of at most 15% of the full-load figure, both under testbench
activity. Full load takes its activity from ``+test=workload`` and idle from
``+test=idle``.

Idle power is leakage plus the clock that still runs. A clocked SDFHx1 with
steady data draws about 0.5 fJ a cycle from VDD (the rise and fall internal
power of its clock pin in asap7sc7p5t_SEQ_LVT_SS), that is 0.75 uW at
1.41 GHz, so every thousand registers that the idle clock reaches cost about
0.75 mW. Data registers load
under their valid, so inferred gates hold them in idle, and registers without
an enable belong in the top's control logic only.

Leakage depends mainly on the SLVT share. At SS, 100 C, SDFHx1 leaks 25 nW in
LVT and 162 nW in SLVT on average over its states, and BUFx4 23 and 144 nW.
Each 10% of the 471,000 placed cells moved to SLVT therefore adds about 6 mW.

- SLVT is used only where timing repair needs it, mostly on the lanes'
  multiplier and write-back paths. Flops and clock gates stay LVT.
- The specification's limit is 32% SLVT. We aim at 15% or less in the base
  revision, so that the final drop's longer write-back path has room.

===============================  =========  ========
figure                           limit      measured
===============================  =========  ========
idle / full-load power           15%        1.7%
SLVT share of cells, slice       32%        10.0%
SLVT share of cells, top         32%        22.6%
===============================  =========  ========

The figures come from ``make idle-power`` and ``make slvt-share`` on the
routed levels (runs/top_route, Own checks). The idle figure was taken again
in run idle_power_3, with the clock seen reaching all 200 root gates (run
record *Idle power and sign-off's power*). The power figure rests on the
SRAMs' typical-only view and is an estimate.

Speed grade at 1.5 GHz
----------------------

The speed grade (``pme_slice_1500``, ``pme_top_1500``) is the base revision at
666 ps at SS, 0.63 V, 100 C, with the base's RTL, bench, slice outline, pins,
die, slice places, channels, bumps and supply grid. It is laid out by the
base's own stages and scripts in folders of its own (``build/s1500``), with
the settings in ``flow/speed.mk``; the 1.0 levels and their scripts are
unchanged and rebuild bit for bit.

- Floorplans: each level starts from the base's routed DEF (die, rows,
  tracks, pins, SRAM or slice places, taps), as the final revision does. The
  SRAMs stay where the base put them: no path report of the speed grade
  showed a gain from moving one.
- Constraints: the committed SDC files take the period and the slice's port
  shares from the environment (``PME_PERIOD_PS``, ``PME_PORT_SHARE``,
  ``PME_PORT_SHARES``, ``PME_RESET_SHARE``), which the flow and the sign-off
  configurations set; without them they are the base's. The top's port
  budgets stay at their absolute values (grid-in 285 ps, potential-out
  355 ps, APB 4.0 ns), and ``rst_n`` keeps its bound of one core period to
  its synchronizer (666 ps).
- Budget: a slice stage keeps about 483 ps of logic and wire with LVT flops,
  and a path across the top's tree branches about 459 ps; pin to register
  room at the top falls to 381 ps (grid-in) and 311 ps (potential-out).

Slice port shares
~~~~~~~~~~~~~~~~~

At 709 ps every slice port gave the top's side 60% of the period. At 666 ps
the shares were derived again from flat timing of both routed levels
(``make port-shares-1500``): for each slice pin, the top's side is the time
from the mean clock arrival at the slice's registers to the pin (an input) or
from the pin to the next edge less the uncertainty (an output), and the flat
slack gives what the slice's own side leaves. For each port group the share
is the middle of the span from the top's slowest side to the room that the
slice's slowest pin leaves, so each level keeps half the group's flat slack.
Where the top's slowest pin and the slice's slowest pin are different bits
and the span is empty (``pout_data``, ``xb_in_data``, ``xb_out_data``), the
share leaves the slice's slowest pin 10 ps and flat timing covers the rest.
Every other port, chiefly the scan ports that function leaves unused, gives
the top half the period, and ``rst_n`` keeps 30%.

==================  =========  ========  ==========  =====
group               direction  top side  slice room  share
==================  =========  ========  ==========  =====
``gin_data``        input      405.3 ps  427.7 ps    0.63
``gin_valid``       input      297.9 ps  386.8 ps    0.51
``xb_in_data``      input      408.4 ps  391.0 ps    0.57
``xb_in_valid``     input      324.0 ps  419.9 ps    0.56
``xb_out_data``     output     392.2 ps  379.9 ps    0.55
``xb_out_valid``    output     350.2 ps  460.9 ps    0.61
``pout_data``       output     473.4 ps  385.9 ps    0.56
``pout_valid``      output     452.9 ps  476.5 ps    0.70
``pout_ready``      input      357.4 ps  452.9 ps    0.61
``seq_cmd``         input      390.0 ps  461.3 ps    0.64
``seq_cmd_valid``   input      321.3 ps  424.6 ps    0.56
``seq_done``        output     373.1 ps  468.8 ps    0.63
``seq_clk_en``      input      239.6 ps  493.5 ps    0.55
``rst_n``           input      173.6 ps  227.6 ps    0.30
==================  =========  ========  ==========  =====

The figures come from the first routed pair of speed-grade levels, with the
slice at the base's 60% (run record *Speed grade port shares*). The signed-off
slice was then built to these shares.

Speed grade closure
~~~~~~~~~~~~~~~~~~~

Each path class was read at placement and at route before the ECO stages,
and fixed at its cause (run record *Speed grade closure*, which gives each
class before and after):

- Slice port paths and the input register's clock gates: the base's 60%
  budgets were far from what the top uses at 666 ps; the derived shares
  closed them. The final revision's clock-gate ECO (SLVT for a gate whose
  enable keeps less than 10 ps) runs as the slice's last stage.
- Lane multiplier: synthesis at 666 ps and the base's repair stages closed
  it, with the slice at about 10% SLVT in its netlist. No useful skew and no
  change of the lanes' placement was needed, and the SRAMs stay at the base's
  places.
- Top, pout_ready into the output FIFO's leaf clock gates: SLVT for those
  gates gave about 6 ps; a useful-skew stage after the repair
  (``flow/top/gate_skew.tcl``) delays each such gate's clock by one BUFx2,
  about 30 ps at SS, since the FIFO registers below it reach ``pout_data``
  with room in the top's own timing. The FIFO's output registers are port
  registers, which sign-off holds within 5% of the period (33.3 ps) of the
  mean clock arrival: 50 ps of skew put them 37.9 ps late and failed that
  check, so the skew stays at 30 ps.
- Top outputs' hold over both levels: the final revision's port hold ECO runs
  as the top's second-last stage.
- Top ports over both levels: the top alone counts its port budgets from a top
  register that shares the FIFO's and the grid-in registers' branch, so
  common-path credit gives back most of the 5% derate on about 600 ps of
  clock path; over both levels the reference is a slice register, whose
  branch parts from the top's at the pin, and the same port paths read up to
  39 ps worse. Hold repair against the top's own reference had also sized
  delay cells into ``pout_data`` output paths that neither level's hold
  needs, and flat timing read those outputs 16.8 ps short at SS in the first
  signed-off layout. The top's last stage is now a port ECO
  (``flow/top/port_eco.tcl``): flat timing of both routed levels at SS and FF
  gives each core-clock port's slack, the top's own session takes it where
  flat timing is worse, and the repair meets both levels (run record *Speed
  grade closure*, Port ECO).
- The top's register branch keeps the base's 140 um line; its flops sit
  12.0 ps (SS) and 6.1 ps (FF) before the slices' in flat timing.

The RTL is unchanged: no stage stayed short after layout, so no retiming
patch was made.

One figure misses the plan in the signed-off layout, and is open:

- The SRAM clock lead at FF is 23.8 to 38.5 ps in the routed slice against
  the plan's 45 ps (the base's is 46.2 to 65.2 ps). The register tree below
  the SRAM tap came out about 20 ps shorter at FF than the base's; it is LVT
  throughout. The SRAMs' clock also arrives about 15 ps later on extracted
  wires than on placement estimates, against 2 ps in the base, on a longer
  entry-gate net that the register tree's root shares. SRAM input hold at FF
  is met with 19.9 ps or more.
