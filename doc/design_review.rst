kirkby-pme design review
========================

The plan of kirkby-pme was reviewed against the requirements before any design
work, by reviewers who had no part in it. Every finding came with a failing
case worked through the plan, and the plan was changed as stated below. A
second review of the plan followed, and the architecture changes made since
were reviewed the same way. The design that came out of it is defined in
*kirkby-pme specification*, *kirkby-pme interface* and *kirkby-pme physical
plan*.

Each entry names the test or run that covers it. Those are listed with their
results at the end.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - 32x32x16 with the plan's rotation. The k-th word received is written
       where the k-th word sent was, so region j of slice s ends up holding
       plane group (2s - j) mod 8. In slice 0 a z pass that assumes a rotation
       pairs z14 with z6 and scrambles the spectrum.
     - serious
     - The reflection was first written into the plan. Superseded by the
       exchange by XOR (second review, case 1).
     - model float check, ``+test=fullscale`` (asymmetric case)
   * - 2
     - Power-up with ``rst_n`` low for 100 cycles. The sequencer leaves reset
       on the third edge and closes the slice and output-chain gates, whose
       registers then never see a reset edge. ``pout_valid`` can leave reset
       high with garbage behind it.
     - serious
     - The synchronized reset is ORed into the enable of every functional
       clock gate. The minimum reset length covers the synchronizer, the
       reset pipeline, the gate latency and one more cycle.
     - ``+test=xcheck`` in the four-state simulator, ``+test=reset_core``
   * - 3
     - An influence-load write raises its request and ``rst_n`` then falls for
       10 us. The APB side cannot see the core reset, so ``apb_pready`` stays
       low for about 1,000 ``pclk`` cycles, and the core then runs the stale
       command.
     - serious
     - The core's reset state crosses into ``pclk`` on its own synchronizer.
       While it is set, core commands end with ``apb_pslverr`` and drop their
       request. Out of reset the core waits to see the request low. The core
       reset is at least 3 ``pclk`` cycles long.
     - ``+test=reset_sweep`` (a core reset in each cycle of a command's
       crossing), ``+test=reset_core`` and ``+test=reset_apb`` (an access in
       the first cycle after each reset)
   * - 4
     - Trial synthesis at 42,000 cells a slice. The rule "nearest 300,000 in
       all" picks one lane (252,000 against 364,000), which needs 75,776
       cycles against the specification's 56,000.
     - serious
     - ``LANES`` is 2 unless a level outgrows what sign-off fits. A size
       that misses the estimate is corrected in the documents, not padded.
       Three lanes are no longer supported (change B below).
     - ``+test=workload`` cycle figure at the chosen ``LANES``
   * - 5
     - Ten SRAMs at 266 wires each and about 810 port wires, some 3,470 in
       all, cross the near SRAM row's inner edge on M5, with M3 only in the
       pin channels. That is 80 to 85% of the tracks, over capacity after the
       usual global-route derating.
     - serious
     - Each pin channel pairs a grid-A and a grid-B bank on one write bus and
       one read bus, which brings the crossing to about 2,200 wires. Every
       SRAM row edge is held to 70% of its tracks, and a rotated-column
       fallback is named.
     - slice global-route congestion run (runs/slice_placement)
   * - 6
     - About 10,000 flops grow by 0.073 um2 each in the scan swap (DFFHQNx1 to
       SDFHx1). An outline set for 59% on the synthesized area starts at 64
       to 68%, and the final drop at 68 to 72%.
     - serious
     - The outline is computed on the scan-replaced cell area.
     - flow check of utilization after the scan swap (runs/slice_placement)
   * - 7
     - With bank bit 0 taken as w0 XOR w1, words 0 and 3 of every grid-in beat
       share a bank. No lane runs during load and the slice has no grid-in
       ready, so a word is lost.
     - moderate
     - The bank map is free of conflicts for the four words of a grid-in beat,
       the two of a G beat and the four of an unload beat, at every grid size.
       Load is no longer arbitrated.
     - model conflict counter, bank crossbar assertion
   * - 8
     - ``x[0] = 0x7FFFFFFF`` beside ``x[16] = 0x80000000``. Half of ``a - b``
       rounds to 2^31 and wraps to -2^31. The averaging step with ``p = -1``
       and the 45 degree twiddle, whose magnitude is just over one, do the
       same.
     - moderate
     - Every rounded butterfly and spectral output saturates to the signed
       32-bit range.
     - ``+test=fullscale``, model float check
   * - 9
     - A 60 ps lead of buffers at SS is about 33 ps at FF, while the
       typical-only SRAM view keeps its 50 ps hold. With 8 ps of hold
       uncertainty the SRAM inputs miss hold by up to 7 ps, and repair adds up
       to 2,760 buffers a slice.
     - moderate
     - The SRAM clock lead is at least 45 ps at FF, set and checked at the
       fast corner, and the pin channels keep room for hold buffers.
     - SRAM input hold at FF in the first routed slice (runs/slice_route)
   * - 10
     - SDFHx1 in LVT at SS has about 90 ps of clock to output and 25 ps of
       setup. With 21 ps of uncertainty and 5% OCV on the data and on the
       uncommon clock path, about 525 ps are left inside a slice and 500 ps
       across the top, not the plan's 590 ps.
     - moderate
     - Pipelines are cut to 525 and 500 ps (*kirkby-pme physical plan*, Stage
       budget).
     - timing of the first placed slice at SS (runs/slice_placement)
   * - 11
     - The kit's SRAM model writes ``wd_in OR mem``, so an in-place write of -1
       sets every bit for good and the project's simulations fail at the first
       in-place stage. Separately, the rule "no read of a bank not written in
       the same job" forbids reading G, which is kept across jobs.
     - minor
     - Every simulation uses a plain-write model behind ``pme_sram_256x128``,
       named as the macro's model at sign-off. The rule is now that no word is
       read before its first write after reset, and G is kept until reloaded.
     - ``+test=two_jobs`` (two jobs on one G load)

The review did not call one case. Clock insertion from a west-edge pin was
estimated at 570 to 670 ps in LVT buffers against the specification's 650 ps.
The clock pin moved to the north edge over the channel between north slices 1
and 2, which shortens the longest top route from about 730 to 575 um with the
estimated outline (*kirkby-pme physical plan*, Clocks). On the routed top
the project's clock-tree check measured at most 596.5 ps of insertion over
both levels (func, slow) and at most 51.4 ps of skew (runs/top_route, Own
checks), so the north pin keeps within the limit.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 1
     - The inverse transpose run by the forward rotation sends regions to the
       wrong slice. The rotation leaves a reflected layout, and a second pass
       by the same rule sends the data that region s + r holds, which came
       from slice s - r, on to slice s + r.
     - serious
     - Fixed. The transposes exchange by XOR (in round r slice s swaps region
       s ^ r with slice s ^ r), which is its own inverse and keeps the z index
       in contiguous address bits.
     - model float check (direct DFT on asymmetric data), ``+test=fullscale``
       (asymmetric case)
   * - 2
     - With block scaling an inverse stage can shift by 0, 1 or 2, so a fixed
       exponent gives the wrong potential scale.
     - moderate
     - Not built yet (final revision). The specification defines a signed
       exponent: the common exponent after averaging, plus that grid's
       inverse shifts, minus its inverse stages. It gives ``lx + ly + lz`` in
       this revision.
     - model float check (this revision), final revision's tests
   * - 3
     - A reset of one domain alone leaves the register file and the core with
       different enable and size values.
     - serious
     - Fixed in the interface. The core's reset state clears the register
       file's copies. After ``presetn`` alone the register file sends a
       settings command, which the core takes once idle.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - 4
     - The outcome of a size or influence-load command during a job was
       undefined.
     - moderate
     - Fixed. Core commands are refused with ``apb_pslverr`` while a job or an
       influence load is active. When a command and the first grid beat meet
       in one cycle, the beat wins.
     - ``+test=stalls`` (APB run)
   * - 5
     - With block scaling the first forward stage has no flags to choose its
       shift from.
     - moderate
     - Not built yet (final revision). The specification now says that the
       first forward stage of each grid always shifts by one and counts it,
       and that the flags are cleared at the start of every job.
     - final revision's tests

Architecture changes since the plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 22 22

   * - #
     - change
     - failing case it answers
     - remaining risk
     - covered by
   * - A
     - Transposes exchange by XOR instead of rotating.
     - Second review, case 1. The rotation's inverse misroutes regions, and
       its reflected layout splits the z index across address bits.
     - The bank of the k-th word of a round is ``k[2:0] ^ B(s)``, so the
       slice's read-to-write delay in a transpose must not be a multiple of 8.
     - model float check on asymmetric data, model conflict counter,
       ``+test=fullscale`` (asymmetric case)
   * - B
     - No grant loop. Every phase (FFT stages, spectral sub-passes,
       transposes, load, unload, G load) is free of bank conflicts by
       construction with one or two lanes, through the XOR bank map and the
       traversals in the specification.
     - The plan's one-cycle grant loop ran from the lanes' requests through a
       grant over 20 banks back to the lane stalls, across the central
       channel, and is on the requirements' risk list. Load could not stall
       at all (first review, case 7).
     - A third lane does not fit the traversals and would need an arbiter, so
       three lanes are not supported.
     - bank crossbar assertion (every bench run), model conflict counter
       (every phase and grid size, one and two lanes)
   * - C
     - The spectral step runs as three sub-passes (``T = -pB`` into B,
       ``U = G (A - T)/2`` into A, ``conj(p) U`` into B), each a single lane
       operation. The G word layout lets both lanes read G in one cycle.
     - The plan formed three complex products a bin in one pass, reading A, B
       and G and writing A and B for each bin. Two lanes then met on the pair
       buses, which only the grant loop could resolve.
     - None known. The step keeps the plan's 3,072 cycles at 32x32x16.
     - model conflict counter, model float check, ``+test=workload``,
       ``+test=sizes``

Tests and runs named above
--------------------------

Every test and run listed below has run. The bench runs passed in the slice's
whole sign-off (run slice_signoff, SIGNOFF PASS) on the RTL, and again on the
slice's synthesized and routed netlists from four start states. The same run
measured 100% line and branch coverage and caught 26 of 30 mutants (17 of 20
in control logic).

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - test or run
     - what it shows
     - result (run)
   * - model float check
     - the reference model against a floating-point transform, including a
       direct 3D DFT on asymmetric data, scaled by the exponent
     - Passed. ``make model`` passes all 18 self-tests. In the float check's
       own run the largest error over two random jobs at each of the eight
       sizes was 4.4 LSB, against bounds of 457 to 764 LSB, and the direct
       DFT check passed at every size (*Reference model*, Floating-point
       check).
   * - model conflict counter
     - bank and pair-bus conflicts over every phase and grid size, with one
       and two lanes (zero required)
     - Passed. The replay found no conflict and no order fault of any kind
       in 260 replays at each of the eight sizes (*Reference model*, Bank
       conflict replay), and ``make model`` repeats the sweep.
   * - bank crossbar assertion
     - no two accesses reach one bank, and no pair takes two reads or two
       writes, in any bench run
     - Passed. No crossbar assertion fired in the eleven bench runs on the
       RTL (run slice_signoff).
   * - ``+test=workload``
     - a 32x32x16 pair, the cycle figure against 56,000, and activity for
       power
     - Passed at 44,522 cycles a pair with two lanes (run slice_signoff). Its
       activity on the netlists gave 282.50 mW of standard-cell power at full
       load over the pair, at TT (``make idle-power``, run idle_power_3).
   * - ``+test=sizes``, ``+test=two_jobs``, ``+test=fullscale``
     - grid sizes and size changes, two jobs on one G load, full-scale rows
       and an asymmetric case
     - Passed on the RTL and both netlists (run slice_signoff).
       ``+test=two_jobs`` now runs with ``pclk`` at 12.5 ns, where it catches
       top mutant 11 (*kirkby-pme verification*, Mutants), and passed so in
       the top's first whole sign-off (``make signoff-top``).
   * - ``+test=stalls``
     - ``pout_ready`` and grid-in gaps, refused commands, a command against
       the first grid beat, APB traffic during a job
     - Passed with two seeds, the second with ``pclk`` at 10.07 ns, on the RTL
       and both netlists (run slice_signoff).
   * - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``,
       ``+test=reset_sweep``
     - each reset alone and both together in mid-traffic at the minimum
       length, and a core reset in each cycle of a command's crossing
     - Passed from random start states on the RTL and both netlists, with
       ``pclk`` at 9.93 ns for the APB reset and 10.07 ns for the sweep (run
       slice_signoff).
   * - ``+test=idle``
     - idle activity for the power figure
     - Passed (run slice_signoff). Idle power was 4.80 mW against 282.50 mW
       at full load, 1.7% against the 15% limit, with the clock reaching all
       200 root gates (``make idle-power``, run idle_power_3). The activity
       comes through the SRAMs' typical-only model, so the figure is an
       estimate.
   * - ``+test=xcheck`` in the four-state simulator
     - no control output is unknown after reset
     - Passed. ``make xcheck`` found no unknown control output in 2,261 core
       and 161 APB cycles after reset, with the slices' outputs watched too.
   * - slice global-route congestion run
     - overflow and the congestion map at the SRAM row edges, recorded in
       runs/
     - The route of the placed slice ended with no overflow
       (``make groute-slice``). At the near row's inner edge 2,426 guides
       crossed on M5, 66.6% of the 3,640 free tracks against the 70% limit
       (runs/slice_placement, Congestion at the near row). The final route
       used 2,402 of them (66.0%), or 74.1% with the pin channels' M3, and
       detailed routing ended with no violation (run slice_route).
   * - timing of the first placed slice at SS
     - stage budget with scan flops, clock gates, OCV and uncertainty
     - Met at +16.7 ps with ideal clocks and 6.9 ps of hold (run
       slice_place), once the reset input was given 30% of the period outside
       instead of 60% (run slice_place_reset60, -14.6 ps). The routed slice
       signed off at +2.0 ps at SS (run slice_signoff).
   * - flow check of utilization after the scan swap
     - starting utilization against 59%
     - Passed at 58.5% on the floorplan with scan flops (``make check-slice``,
       runs/slice_placement). ``make utilization`` reads the same start and
       66.1% on the routed slice.
   * - SRAM input hold at FF
     - the SRAM clock lead and hold at the macro inputs, recorded in runs/
     - Met. At FF every macro is clocked 46.4 to 67.0 ps ahead of the
       earliest register that drives it, against the 45 ps floor (run
       slice_route, Clock tree). The worst hold slack at FF, macro inputs
       included, was +5.3 ps in both modes (run slice_signoff).
