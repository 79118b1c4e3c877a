Top placement with the slice abstracts
======================================

These runs take the top from synthesis to detailed placement at SS (0.63 V, 100 C) with ideal
clocks, against the eight slice abstracts that the slice flow wrote from its placed slice
(``pme_slice.lef`` and ``pme_slice_slow.lib``, outline 190.35 x 221.13 um). The RTL is that of
commit dd696bd. Hold, routing and the clock tree are not part of these runs.

Floorplan
---------

The die comes out at 802.062 x 523.260 um. The slices step by 200.448 um, the first multiple of
0.432 um above 190.35 + 10 um, which leaves 10.098 um channels. The strip between the rows is
76.68 um, and the rows stand 2.16 um from the die's north and south edges. The floorplan check
passes on the placed database::

    north channel: 10.098 um
    south channel: 10.098 um
    pins checked: 641
    floorplan check: pass

To see it fail, we built the floorplan and pins with 14 um channels (``make TOP_CHANNEL=14``) and
ran the check on that database. It exited 1 with six misses, one for each channel::

    MISS north channel of 14.418 um, limit 12 um
    floorplan check: 6 misses

Synthesis gives 23,894 cells of the top's own (10,110 registers and 218 clock gates, 4,324 um2),
against the 28,000 planned. After placement and repair (run top_place_guided) the die holds 44,018
instances: the 8 slices, 4,856 taps and 14,988 repair buffers among them, with 5,815 um2 of cells.
SLVT cells were 4% of the placed cells on an earlier RTL (b38d59c).

Reset bound
-----------

With both resets bounded to one core period (run top_place_reset709), ``rst_n`` misses. It also
holds ``gin_ready`` and ``pout_valid`` low through a gate at each stream port, so the bound leaves
354 ps after the 355 ps output budget for about 640 um from the north pin to the east edge::

    Startpoint: rst_n (input port)
    Endpoint: pout_valid (output port clocked by clk)
     709.0  709.0   max_delay
    -355.0  354.0   output external delay
           -575.9   data arrival time
           -221.9   slack (VIOLATED)

Repair chains buffers along the route but cannot close 222 ps there. We bound ``rst_n`` to two core
periods instead, so the stream outputs fall within two cycles of the pin, and ``presetn`` to half
the APB period, which leaves ``apb_pready`` 1 ns inside its 4.0 ns budget. The synchronizer inputs
keep ample slack under either bound.

Placement guides
----------------

Without guides (run top_place_noguide) the placer puts grid-in's input register 115 to 150 um in
from the west pins, and the output FIFO's memory around x = 507 um, 295 um from the east pins. The
guides hold grid-in's input stage to the west 30 um of the strip, the output FIFO with its control
and output register to the east 80 um, and the crossbar's exchange stage with the sequencer, the
register file and the reset synchronizers to the central 80 um. Each guide takes its unit's
registers by name and the logic that feeds only them. With the guides the input register stands at
x = 19 to 29 um, the FIFO memory at 722 to 801 um and the exchange stage at 361 to 440 um.

Two faults of the first guides showed in the runs. A region keeps other cells out, so the logic of
guided registers, left outside, stood in a line at the region's edge. Once that logic was taken in,
legalization moved the repair buffers and logic that repair had left inside a region out past its
edge. Run top_place_noadopt legalizes the guided run's repaired database without the fix: 1,349
cells move over 20 um, up to 82 um, and placed slack falls from +5.9 ps before legalization to
-188.4 ps. Each such cell now joins the region it stands in before legalization. The largest move
left, 266 um, is that of the APB port buffers, which start at their pins over the channel, where
there are no rows.

==================================  =========  =========  ===========
worst slack at SS (ps)              noguide    guided     reset709
==================================  =========  =========  ===========
clk, all endpoints                  64.5       6.3
gin_data to the input register      232.0      325.3      325.3
gin_valid in                        88.1       114.6
gin_ready out                       416.4      275.8
pout_ready in                       79.9       117.5
pout_data out                       67.0       63.4
into slice pins                     96.2       6.3        79.8
from slice pins                     64.5       48.5
rst_n to the stream outputs         met        met        -221.9
TNS (ps)                            0          0          -387.7
==================================  =========  =========  ===========

The guides add 30 to 90 ps at the stream inputs, which the clock tree will spend when the port
budgets come to count from the mean clock arrival. They cost slack on the shared grid-in bus into the
east slices, now the worst clk path (``u_slice_3/gin_data[223]``, 6.3 ps, from ``u_gin.east_q``),
and on the sequencer's per-slice clock enables (``u_seq.seq_clk_en[7]``, 11.8 ps). Without guides
the worst paths are the potential-out merge (``u_pout.west_data[90]``, 64.5 ps) and the output
port (``pout_data[180]``, 67.0 ps). The slack into the slice pins moves by 90 ps between the guided
and reset709 runs, which share their placement settings, so repair's own spread is of that order.

After legalization the top is sized again. The slew misses fall from 70 pins to 36 (on b38d59c),
all of them at the first buffer behind a north input: the external driver feeds about 225 um of
channel wire with no rows for a buffer, and the placement estimate prices that wire at the average
layer (540 ps against the 320 ps limit). On M7 the same wire gives about 200 ps, so the channel nets
need M7 at routing.

Early sign-off
--------------

``signoff run signoff/pme_top.toml --early build/pme_top/runs/guided/placed.def`` gives SIGNOFF
PARTIAL, with lock, placement (taps), sdc, constrained and exceptions passing. A crossings run on an
earlier placed top (b38d59c) matched every clk and pclk crossing and both resets. It left unlisted
only the slices' scan outputs to the scan ports, which have no arcs until the slice is stitched.

Not checked
-----------

- Hold, the clock tree, routing, congestion and IR drop.
- The fast corner: placement is timed at SS alone.
- Scan: the top's chains are not stitched, and no scan flop is swapped in.
- The strip's routability at 76.68 um rests on the track count, not yet on a global route.
