Top placement with the slice abstracts
======================================

These runs take the top from synthesis to detailed placement at SS (0.63 V, 100 C) with ideal
clocks, against the eight slice abstracts that the slice flow wrote from its placed slice
(``pme_slice.lef`` and ``pme_slice_slow.lib``, outline 190.35 x 221.13 um). The RTL is that of
commit b38d59c. Hold, routing and the clock tree are not part of these runs.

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

Synthesis gives 24,380 cells of the top's own (10,371 registers and 226 clock gates, 4,426 um2),
against the 28,000 planned. After placement and repair (run top_place_guided) the die holds 44,281
instances: the 8 slices, 4,856 taps and 14,749 repair buffers among them, with 5,894 um2 of cells.

Reset bound
-----------

The first placed run bounded both resets to one core period. ``rst_n`` also holds ``gin_ready`` and
``pout_valid`` low through a gate at each stream port, so that bound left 354 ps after the 355 ps
output budget for about 640 um from the north pin to the east edge::

    Startpoint: rst_n (input port)
    Endpoint: pout_valid (output port clocked by clk)
     709.0  709.0   max_delay
    -355.0  354.0   output external delay
           -540.8   data arrival time
           -186.8   slack (VIOLATED)

Repair chains buffers along the route but cannot close 187 ps there. We bound ``rst_n`` to two core
periods instead, so the stream outputs fall within two cycles of the pin, and ``presetn`` to half
the APB period, which leaves ``apb_pready`` 1 ns inside its 4.0 ns budget. The synchronizer inputs
keep ample slack under either bound.

Placement guides
----------------

Without guides (run top_place_noguide) the placer puts grid-in's input register 110 to 152 um in
from the west pins, and the output FIFO's memory around x = 500 um, 300 um from the east pins. The
guides hold grid-in's input
stage to the west 30 um of the strip, the output FIFO with its control and output register to the
east 80 um, and the crossbar's exchange stage with the sequencer, the register file and the reset
synchronizers to the central 80 um. Each guide takes its unit's registers by name and the logic that
feeds only them.

Two faults of the first guides showed in the runs. A region keeps other cells out, so the logic of
guided registers, left outside, stood in a line at the region's edge. Once that logic was taken in,
legalization moved the repair buffers and logic that repair had left inside a region out past its
edge (run top_place_noadopt, the same database legalized without the fix): 1,448 cells moved over
20 um, up to 81 um, and placed slack fell from +51.2 ps before legalization to -227.3 ps. Each such
cell now joins the region it stands in before legalization. The largest move left, 267 um, is that of
the APB port buffers, which start at their pins over the channel, where there are no rows.

==================================  =========  =========  ===========
worst slack at SS (ps)              noguide    guided     reset709
==================================  =========  =========  ===========
clk, all endpoints                  43.6       51.9       51.9
gin_data to the input register      230.8      329.2
gin_valid in                        75.3       126.2
pout_ready in                       43.6       121.2
pout_data out                       46.4       77.4
into slice pins                     50.8       52.2
from slice pins                     64.1       59.5
rst_n to the stream outputs         330.8      251.4      -186.8
TNS (ps)                            0          0          -333.3
==================================  =========  =========  ===========

The guides add about 100 ps at the stream ports, which the clock tree will spend when the port
budgets come to count from the mean clock arrival. The worst clk paths are the crossbar's exchange
multiplexer (``u_xbar.exchange_data[7][94]``, 51.9 ps) and the shared grid-in bus into the slices
(``u_slice_5/gin_data[73]``, 52.2 ps).

Early sign-off
--------------

``signoff run signoff/pme_top.toml --early build/pme_top/placed.def`` gives SIGNOFF PARTIAL, with
lock, placement (taps), sdc, constrained and exceptions passing. The two scan false paths of the
functional mode match no path yet, because the slices' scan pins have no arcs and the chains are
not stitched.

Not checked
-----------

- Hold, the clock tree, routing, congestion and IR drop.
- The fast corner: placement is timed at SS alone.
- Scan: the top's chains are not stitched, and no scan flop is swapped in.
- The strip's routability at 76.68 um rests on the track count, not yet on a global route.
