kirkby-pme integration notes
============================

kirkby-pme is delivered as one hard block, ``pme_top``, which holds the
reciprocal-space engine: eight hardened slices (``pme_slice``) with 160 SRAMs,
and the top logic between them. The charge-spreading tiles abut its west edge,
the force tiles face its east edge across a channel, and the APB bus, clocks
and resets enter from the north. Its function and registers are defined in
*kirkby-pme specification* and *kirkby-pme interface*, and its floorplan in
*kirkby-pme physical plan*.

Figures marked **pending** come from runs that have not been made yet.

Outline and layers
------------------

=====================  ===================================================
item                   value
=====================  ===================================================
die                    about 802 x 474 um (estimate), **pending**
signal routing         M1 to M7 (slices M1 to M6)
power grid             M7 to M9 in the top, fed at bumps on M9
routing over block     none planned, since the block uses M7 and its grid
                       fills M8 and M9
=====================  ===================================================

Pins
----

=================  =========================================  =====  ======
interface          pins                                       edge   layer
=================  =========================================  =====  ======
grid-in            ``gin_*``                                  west   M4, M6
potential-out      ``pout_*``                                 east   M4, M6
clocks and resets  ``clk``, ``pclk``, ``rst_n``, ``presetn``  north  M7
APB                ``apb_*``                                  north  M5, M7
scan               ``scan_*``                                 north  M5, M7
=================  =========================================  =====  ======

Grid-in and potential-out sit on the strip between the two slice rows. The
clock and reset pins sit at the middle of the channel between north slices 1
and 2, the APB pins over the same channel, and the scan pins over the channel
between north slices 2 and 3.

Exact pin positions come with the LEF abstract (**pending**, first top
floorplan with the slice's outline).

Clocks
------

=========  ==========================  =============================================
clock      period                      notes
=========  ==========================  =============================================
``clk``    709 ps (1.41 GHz) at SS     insertion at most 650 ps, skew 120 ps
``pclk``   10 ns                       asynchronous to ``clk``
shift      10 ns on both clocks        ``scan_en`` and ``scan_mode`` high
=========  ==========================  =============================================

The block's clock insertion must be balanced with the force tiles' on the same
spine. Its estimate is 480 ps at SS, and the measured figure at each corner is
**pending** (first top clock tree). The Liberty view carries it.

Resets
------

Both resets are asserted low and asynchronous at the pins. Each passes a
synchronizer into its own domain and clears only that domain. Their minimum
lengths and the effect of each reset alone are given in *kirkby-pme
interface*, Resets (64 ``clk`` cycles for ``rst_n``, 4 ``pclk`` cycles for
``presetn``).

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers, since
the tiles' clocks are balanced with the block's on the same spine.

=====================================  =========  ============  ============
ports                                  clock      input delay   output delay
=====================================  =========  ============  ============
``gin_data``, ``gin_valid``            ``clk``    285 ps
``gin_ready``                          ``clk``                  285 ps
``pout_ready``                         ``clk``    355 ps
``pout_data``, ``pout_valid``          ``clk``                  355 ps
``apb_*`` inputs                       ``pclk``   4.0 ns
``apb_*`` outputs                      ``pclk``                 4.0 ns
=====================================  =========  ============  ============

Inputs are timed with a BUFx4 (LVT) driver. The loads are 2 fF on
``gin_ready``, 8 fF on the potential-out outputs and 5 fF on the APB outputs.
``gin_ready`` and ``pout_valid`` are low while the core is in reset.

Power
-----

=====================================  ========================================
item                                   value
=====================================  ========================================
supply                                 VDD, VSS, 0.63 V at SS
static IR drop per rail                3% in all, 2.2% in the top and 0.8% in
                                       each slice
SRAMs                                  160 at 2 mW each, 0.32 W
standard-cell power, full load         **pending** (``+test=workload``)
standard-cell power, idle              **pending** (``+test=idle``), at most
                                       15% of full load
measured IR drop                       **pending** (first routed top)
=====================================  ========================================

Slices
------

=====  =====  ======  ===========  ==========================
slice  row    column  orientation  instance
=====  =====  ======  ===========  ==========================
0      north  0       R0           **pending** (top RTL)
1      north  1       R0           **pending** (top RTL)
2      north  2       R0           **pending** (top RTL)
3      north  3       R0           **pending** (top RTL)
4      south  0       MX           **pending** (top RTL)
5      south  1       MX           **pending** (top RTL)
6      south  2       MX           **pending** (top RTL)
7      south  3       MX           **pending** (top RTL)
=====  =====  ======  ===========  ==========================

Columns count from the west. The eight instances share one hardened layout and
one set of views.

Views
-----

For ``pme_slice`` and ``pme_top``, in the base and the final revision:

- GDS
- LEF abstract
- Liberty timing views at SS and FF, function mode, written from constraints
  without driving cells
- gate-level netlist, SPEF and SDC

The Makefile will build these views, and none has been built yet.

Not done yet
------------

- No level has been synthesized, placed or routed, so the outline, the pin
  positions, the clock insertion, IR drop and power are estimates or pending.
- The final revision (block scaling) is not built. It keeps the top's pins,
  and the slice pins it needs (``scale_flag`` and the shift field of the slice
  command) exist from the first layout, so the outlines and pin positions stay
  the same.
- Scan chains are not stitched, and their lengths are **pending**.
- Neither revision is signed off.
