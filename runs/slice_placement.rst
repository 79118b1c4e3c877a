Slice placement
===============

These runs take the slice of commit c1ede4e from its netlist through the
floorplan, the grid, the scan flop swap, global placement, repair and
detailed placement (``make place-slice``), at SS (0.63 V, 100 C) with ideal
clocks, 21 ps of setup uncertainty and 5% derates (10% on the SRAM). The clock
tree, hold repair and routing come later.

Outline
-------

``make outline-slice`` derived the outline from a netlist of 11,869 flops and
6,855 um2 of cells (LEF area), 7,719 um2 with every flop at the size of
SDFHx1. The macro rows set the core's width at 188.19 um: five pairs of
16.72 um macros with 4.192 um pin channels, rounded up to the site. The
height follows from 20 macros plus the cells at 59%:
28,090 + 7,719 / 0.59 = 41,173 um2, which is 218.97 um of core. With
1.08 um margins the die is 190.35 x 221.13 um, and the central channel
between the macro rows is 50 um high.

Port budget of the reset
------------------------

The first placement gave every input 60% of the period outside. All twenty
worst endpoints then started at ``rst_n``::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_xbar.g_channel[0].read_3$_SDFF_PP0_
    slack -17.30 before setup repair, -14.62 after

The reset is the one input that the slice does not register at its edge, and
it reaches every register with a synchronous reset across the 190 x 221 um
slice. 40% of the period does not cover that tree. The top drives it from the
last register of its reset pipeline, which can stand beside each slice's pin,
so the slice now gives the reset 30% outside and 70% inside.

=========================  ===========  =========  ========  ==============
run                        reset input  WNS (ps)   TNS (ps)  cells (um2)
=========================  ===========  =========  ========  ==============
slice_place_reset60        60%          -14.6      -93.2     8,048
slice_place                30%          +16.7      0         8,003
=========================  ===========  =========  ========  ==============

The worst paths are now inside the lanes' complex multipliers, with about
510 ps of logic between pipeline registers::

    g_lane[1].u_lane.u_cmul.re_re_sum[1] -> g_lane[1].u_lane.u_cmul.sum_re_q[34]    +16.7 ps
    g_lane[0].u_lane.u_cmul.operand_im_q[8] -> g_lane[0].u_lane.u_cmul.im_re_sum[14]  +19.1 ps
    g_lane[0].u_lane.u_cmul.operand_im_q[10] -> g_lane[0].u_lane.u_cmul.im_im_sum[25] +20.4 ps

Hold at placement, with ideal clocks, is met by 6.9 ps.

The placer can also time wires with their neighbours' coupling counted twice.
That reading gives -279 ps, on long wires such as the 263 um from the crossbar
input register ``xb_in_data_q[120]`` at the port edge to the write bus
register ``u_xbar.wbus_word[7][120]`` of pin channel 7 in the far row. Sign-off
extracts the coupling capacitance and times it as grounded. Counted once, the
same reading gives +32 ps, and the plain estimate +16.7 ps, so the flow repairs
to the plain estimate. That path stays the one to watch once the slice is routed.

Floorplan and scan check
------------------------

``make check-slice`` passes on both databases: 58.5% utilization (cells over
core less macros) at the floorplan with scan flops, 61.0% after placement, ten
MY macros each beside an R0 macro across the pin channel, the influence
macros at the east ends, no cell within the 0.27 um halo, an M5 strap of each
supply in every pin channel, every port on the south edge on M5, the clock
pin at the middle, and nothing above M6.

An early estimate of the static drop, with every macro at 2 mW and the
supplies fed along the M6 straps, showed that the 11,869 swapped flops drew no
current: the swap had made them after the supplies were joined. The swap now
joins them, a check of every supply pin was added, and on the old database it
reports ``MISS supply pins  11869 cells with a supply pin off its net``. With
the flops joined, the estimate reads 0.45% of drop on each net, against the
0.8% that the slice is allowed.

The check was run once on bad inputs. On the database before the scan swap it
stopped with ``MISS scan flops  0 scan flops, 11869 plain ones``. On a copy
with one macro turned R0 and ``gin_valid`` moved to the north edge it
reported three misses (macro pairs, keep-outs, pins on the south edge) and
exited 1.

Congestion at the near row
--------------------------

A global route of the placed slice (``make groute-slice``) ends with no
overflow, after five rounds of rerouting. Usage by layer is 23% on M2, 37% on
M3 and M4, 27% on M5 and 25% on M6.

At the inner edge of the south row, 1.5 um inside it to stay clear of the
gcells that straddle the edge, 2,426 route guides cross on M5, of 3,640 tracks
that the M5 straps leave free: 66.6%, under the plan's 70%. Another 749 cross
on M3 in the pin channels. That M3 count comes from gcells 0.57 um wide that
overlap the macro edges too, and exceeds the 582 M3 tracks of the channels,
so it is an upper bound. The total of about 3,175 crossings is more than the
plan's estimate of 2,200. The most crowded gcells are at the mouth of pin
channel 3 of the south row (130 to 132 um, 82 to 84 um), where the router
asks for about a fifth more than it can fill with ease, but the route
converges and the placement is judged routable.

Early sign-off
--------------

``make early-slice`` on ``build/pme_slice/placed.def`` ends SIGNOFF PARTIAL:
lock, placement (taps), exceptions, constrained and sdc pass in both modes,
with 30,502 timed endpoints. The 11,869 scan inputs have no driver until the
chains are stitched, which only an early run allows.

Not checked here: the clock tree, hold at FF, routing, IR drop and the shift
mode's timing, which need later stages.
