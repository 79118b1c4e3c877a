kirkby-pme integration notes
============================

kirkby-pme is delivered as one hard block, ``pme_top``, of 802.062 x 523.260
um. It holds eight copies of the hardened slice (``pme_slice``, 20 SRAMs each)
in two rows, with the top logic in a strip between them. The charge-spreading
tiles abut its west edge, the force tiles face its east edge across a channel,
and APB, clocks, resets and scan enter from the north. Signals route on M1 to
M7 and the supply grid fills M7 to M9, so nothing of the chip can route over
the block. Function, registers and resets are defined in *kirkby-pme
specification* and *kirkby-pme interface*, and the floorplan in *kirkby-pme
physical plan*.

Both revisions, the base and the final one with block scaling, have the same
outline, pins and supply straps, so the pin and supply figures below serve
both. The clock figures are given for each revision; the drop figures are
those of the base revision.

Views
-----

``make handoff`` builds the views of both levels in both revisions into
``build/handoff/base`` and ``build/handoff/final``, and checks them
(``make handoff-base`` or ``make handoff-final`` builds one revision). Each
level has its own folder:

=========================  ==================================================================
file                       content
=========================  ==================================================================
``LEVEL.gds``              layout, the top's with the slice's own GDS placed eight times
``LEVEL.lef``              abstract, with every layer that the level uses blocked whole
``LEVEL_CORNER.lib``       timing view at ``slow``, ``typical`` or ``fast``
``LEVEL.v``                routed netlist, the top's with the slices as instances only
``LEVEL_CORNER.spef``      extracted wires of the level itself
``LEVEL_MODE.sdc``         constraints of ``func`` or ``shift`` as signed off
``LEVEL.pins``             ports by edge, layer and place, from the routed DEF
=========================  ==================================================================

=========  ======  =======  ===========
corner     cells   supply   temperature
=========  ======  =======  ===========
slow       SS      0.63 V   100 C
typical    TT      0.70 V   25 C
fast       FF      0.77 V   0 C
=========  ======  =======  ===========

Chip integration places ``pme_top`` from its LEF and GDS and times it with its
Liberty views. The slice's views serve flat timing of the block, with the
slice netlist and SPEF read once for each of the eight instances.

Note the following about the views:

- The SRAM ``fakeram_256x128`` has no layout in the kit and stays an empty
  cell in both GDS files. Its layout must be merged by name at chip level.
- The timing views are of ``func`` mode with ``scan_en`` left free, as in the
  layout. They were written one corner a session, because with several
  corners loaded the fast view takes the slow corner's clock to output. They
  were written from constraints without the input drivers, which would
  otherwise be counted into every arc. The model leaves out path exceptions
  given with ``-through`` or ``-to``, so it can be tighter than sign-off.
- The top's ``clk`` pin carries the tree's earliest and latest path as
  ``min_clock_tree_path`` and ``max_clock_tree_path``, with the slices'
  insertion from their own views.
- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction.
- The written SDC gives each port delay against a reference register at the
  mean clock arrival (see Port budgets). That register is chosen at SS, while
  sign-off chooses it again at each corner.

Pins
----

All of the top's signal pins are on the west, east and north edges. Places
are measured from the block's south-west corner.

=========  ==============================================  =======  ======================
edge       ports                                           layers   place
=========  ==============================================  =======  ======================
west       ``gin_data[255:0]``, ``gin_valid``,              M4, M6   y 233.3 to 291.0 um
           ``gin_ready``
east       ``pout_data[255:0]``, ``pout_valid``,            M4, M6   y 233.1 to 288.4 um
           ``pout_ready``
north      ``apb_*`` (81 pins)                             M5       x 396.0 to 406.0 um
north      ``clk``, ``rst_n``, ``pclk``, ``presetn``       M7       x 400.5 to 401.5 um
north      ``scan_in[18:0]``, ``scan_out[18:0]``,           M5       x 596.5 to 606.4 um
           ``scan_en``, ``scan_mode``
south      none
=========  ==============================================  =======  ======================

Grid-in and potential-out lie on the strip between the slice rows. ``clk``
is at x 400.848 um, over the channel between north slices 1 and 2, where the
clock trunk runs down to the strip.

The slice has its 805 signal pins on M5 along its port edge alone (x 1.2 to
189.1 um on the 190.35 um edge), with ``clk`` at its middle. Its supply pins
are its M6 straps, 41 for each net.

Clock
-----

The block's clock insertion runs from the ``clk`` pin to every register of both
levels. The force tiles' clock on the same spine must be balanced against it.
The figures come from the clock-tree check's sessions on the layout of run
top_clock_line, which the release run repeated bit for bit and whose own
checks gave the same 598.0 ps and 38.0 ps (run record *Release run of the base
revision*):

=========  ==============  ============  ======
corner     earliest (ps)   latest (ps)   skew
=========  ==============  ============  ======
SS         560.1           598.0         37.8
TT         433.1           466.2         33.1
FF         356.3           394.3         38.0
=========  ==============  ============  ======

The final revision's clock-tree check, on the layouts of the release run
(run record *Release run 1.0, both revisions*), read:

=========  ==============  ============  ======
corner     earliest (ps)   latest (ps)   skew
=========  ==============  ============  ======
SS         550.5           610.6         60.1
TT         423.6           478.0         54.4
FF         349.5           406.0         56.5
=========  ==============  ============  ======

The specification's limits are 650 ps of insertion and 120 ps of skew. In the
base the mean arrival over the slices' registers is 562.9 ps at SS and 367.6 ps at FF,
and the top's own registers come within 6 ps of it at both corners (run record
*Top register branch against the slices across corners*). Because the top's
register branch holds wire in the same share as the slices' branch, the
block's arrival scales from SS to FF as a wire-heavy branch does, by about
0.65.

Supply
------

The block takes VDD and VSS from bumps on M9. The bumps stand in a 40 um
checkerboard, VDD and VSS alternating, 20 columns by 13 rows, and each bump
feeds the M9 straps of its net under its 16 um pad. The M8 and M9 straps are
1.6 um wide at a 12.96 um pitch. M7 straps of 0.544 um run at a 10.368 um
pitch over the strip and at 4.32 um over each slice, where they join the
slice's M6 straps at every crossing. The top's LEF gives each net's 62 M9
straps as supply pins, beside the grid's stubs on M1, M2 and M8 at the east
and west edges. Sign-off's drop analysis feeds the grid at points on those
straps under each pad, written from the routed DEF.

The specification allows 3% static drop per rail (18.9 mV at 0.63 V). The
levels share it because their drops add:

=====  ======  =====================================  =================
level  share   measured, worse rail                   run
=====  ======  =====================================  =================
slice  0.8%    0.51% (VSS)                            slice_signoff_3
top    2.2%    1.19% (VSS), 1.11% (VDD)               top_signoff_3
=====  ======  =====================================  =================

The drop analysis takes each of the 160 SRAMs at 2 mW. Sign-off's power under
the testbench's workload, at TT, is 148.2 mW for a slice and 1,196.3 mW for
the block (slice_signoff_3, top_signoff_3). These rest on the SRAMs'
typical-only view and are estimates.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers,
because the tiles' clocks are balanced with the block's on the same spine.
The grid-in, potential-out and APB budgets are the specification's. Setup
uncertainty is 21 ps and hold uncertainty 8 ps, with 5% OCV on cells and
wires. Every input is timed with a BUFx4 (LVT) driver.

==========================================  ========  ============  ============  ======
ports                                       clock     input delay   output delay  load
==========================================  ========  ============  ============  ======
``gin_data``, ``gin_valid``                 ``clk``   0 to 285 ps
``gin_ready``                               ``clk``                 0 to 285 ps   2 fF
``pout_ready``                              ``clk``   0 to 355 ps
``pout_data``, ``pout_valid``               ``clk``                 0 to 355 ps   8 fF
APB inputs                                  ``pclk``  0 to 4.0 ns
APB outputs                                 ``pclk``                0 to 4.0 ns   5 fF
``scan_in[17:0]``, ``scan_out[17:0]``       ``clk``   0 to 3.3 ns   0 to 3.3 ns   2 fF
``scan_in[18]``, ``scan_out[18]``           ``pclk``  0 to 3.3 ns   0 to 3.3 ns   2 fF
``scan_en`` (shift mode)                    both      0 to 3.3 ns
==========================================  ========  ============  ============  ======

The scan ports are timed in shift mode only, with both clocks at 10 ns, and
are false paths in function. ``rst_n`` is bounded to 709 ps (one core
period) from the pin to its synchronizer, which is its only load, and
``presetn`` to 5 ns, without a clock and with no hold check, because it also
holds ``apb_pready`` low through a gate from the start of its reset. Inside the block, each slice port takes 60% of the
period for the top's wire and ``rst_n`` 30%. These budgets are closed inside
the block and ask nothing of the chip.

Resets and modes
----------------

- ``rst_n`` and ``presetn`` are asserted low and asynchronous at the pins.
  Each passes a synchronizer into its own domain and clears only that domain.
- ``rst_n`` must be held low for at least 64 ``clk`` cycles, and ``presetn``
  for at least 4 ``pclk`` cycles (*kirkby-pme interface*, Resets). The
  lengths count cycles of a running clock, because every flop resets
  synchronously behind its domain's synchronizer.
- No port accepts a transfer while the logic behind it is in reset.
  ``gin_ready`` and ``pout_valid`` come from ``clk`` registers of the
  synchronized core reset, so they change only at ``clk`` edges. Both work
  as outside a reset through the third rising ``clk`` edge after ``rst_n``
  falls (the fourth where ``rst_n`` falls inside the first edge's setup and
  hold window) and are low after it, so the last beat of either stream can be
  taken at that edge. ``apb_pready`` is low while ``presetn`` is low and while the APB side
  is in reset. An access or beat in the first cycle after a reset ends is
  handled normally.
- The effect of each reset alone, and of both together, is given in
  *kirkby-pme interface*, Resets.
- In function the chip must hold ``scan_en`` and ``scan_mode`` at 0. Shift
  mode sets both to 1 with both clocks at 10 ns (*kirkby-pme specification*,
  Clocks, resets and modes).

Speed grade at 1.5 GHz
----------------------

``pme_top_1500`` is the base revision at 666 ps (1.5 GHz at SS, 0.63 V,
100 C). A chip drops it into the base's place: the same for both are the
function and every port's cycle behaviour, the outline, pins and pin order,
the supply straps and bumps, the slice places, the port budgets at their
absolute values (grid-in 285 ps, potential-out 355 ps, APB 4.0 ns), the
uncertainty (21 ps setup, 8 ps hold), the resets and the modes. ``make
handoff-1500`` builds and checks its views into ``build/handoff/1500``, with
the same files as the base.

What differs:

- Timing views: the Liberty views and SDC files are at 666 ps, and the
  ``rst_n`` bound is one core period, 666 ps. The views must be read with
  the speed grade's netlists and SPEF, not the base's: every cell of the
  standard-cell area is placed and routed anew.
- Threshold mix: the signed-off slice is 10.4% SLVT by cell count and the
  top 22.8% (base 10.0% and 20.3%), against the specification's 32%. The
  output FIFO's clock gates whose enables come from ``pout_ready`` are SLVT,
  and their clocks come about 30 ps later at SS behind a buffer (useful
  skew).
- Clock: insertion over both levels from the own clock-tree check:

=========  ==============  ============  ======
corner     earliest (ps)   latest (ps)   skew
=========  ==============  ============  ======
SS         559.8           616.4         56.6
TT         428.6           469.7         41.1
FF         353.7           390.4         36.7
=========  ==============  ============  ======

- Power: dynamic power rises with the clock by about 6%; the figures are in
  the README and rest on the SRAMs' typical-only view (estimates).
- Ports over both levels: the top's last layout stage meets each core-clock
  port's budget as flat timing of both routed levels reads it, as well as
  the top's own timing, which counts from a top register with common-path
  credit (*kirkby-pme physical plan*, Speed grade closure). Flat timing of
  both levels meets every port at every corner; the ``gin_data`` inputs keep
  the least, +0.2 ps at SS.
- Open at hand-off: the SRAM clock lead inside the slice is below the plan's
  45 ps at FF; SRAM input hold is met.

Runs and open points
--------------------

``make handoff-base`` built and checked every view of the base revision in
54 s on two cores, at commit b8dd39a, with the check passing all 46 items.
It first refused the build folder's GDS files, which were older than their
DEFs (the slice's DEF had been written again, bit for bit, and the top's GDS
came from the layout before the clock line), so both were merged again from
the routed DEFs by the flow's own GDS step. The check was seen to fail on
bad inputs: a fast view replaced by the slow one under the fast corner's name
and conditions (clock to output and clock tree out of order), the final
revision's typical slice view beside the base's other two (36,535.3 against
36,186.0 um2), the final revision's slice GDS beside the base top (857,668
against 900,595 instances), and a missing SDC. ``make handoff-final``
at first stopped on its missing input, the final top's GDS, which its flow had
not yet written. Once that was written it built and checked every view of the
final revision in 46 s, passing all 46 items, at the same commit. The pin
tables of both levels are the same in both revisions. Those final views came
from an earlier final layout. In the release run's clone, ``make handoff``
then built and checked every view of both revisions from the released
layouts in 2 minutes 34 seconds, passing 46 of 46 items for each revision.
In release 1.1's clean run (commit a798c71), ``make handoff`` built and
checked every view of the base, the final revision and the speed grade in
131 s, passing 46 of 46 items for each.

- The top's GDS holds the slice's GDS: the check finds the ``pme_slice`` cell
  placed eight times, with the same instances and outline as the slice's own
  GDS, and only the SRAM empty.
- The Liberty views were not compared against flat timing of both levels, and
  the written SDC files were not read back by sign-off.
- No shift-mode timing view is written.
