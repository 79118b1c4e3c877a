kirkby-pme design review
========================

The plan of kirkby-pme was reviewed against the requirements before any design
work, by reviewers who had no part in it. Every finding came with a failing
case worked through the plan, and the plan was changed as stated below. A
second review of the plan followed, and the architecture changes made since
were reviewed the same way, as was the final revision's block scaling before
its patch was written. The design that came out of it is defined in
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
the project's clock-tree check measured at most 598.0 ps of insertion over
both levels (func, slow) and at most 38.0 ps of skew in the release run
(runs/release_base), so the north pin keeps within the limit.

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

Final revision
--------------

The final revision's block scaling (*kirkby-pme specification*, Final
revision) was reviewed before its RTL patch was written, by a reviewer who had
no part in it, against the requirements' final-drop item, the specification,
the interface, the model and the base RTL that it builds on. Each case below
was worked by hand and, where it helped, run on the model. The timing figures
come from a plain timing run on the routed base slice at SS (the slow
extraction, the clock with its 21 ps of uncertainty and the 5% derates, no
port constraints). The slice's sign-off read about 10 ps worse than the
flow's extraction (runs/slice_route), so the figures are a guide, not a
sign-off result. Cases 7, 9 and 10 changed the design, cases 1 and 3 added
test cases, cases 2, 4, 5 and 8 corrected the text, and case 11 is left to
the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A row with ``x[i] = 0x7FFFFFFF`` and ``x[i + 8] = 0x80000000`` at
       ``Nx = 16``. The first forward stage keeps the base's shift of one, so
       ``(2^32 - 1 + 1) >>> 1 = 2^31`` saturates to ``2^31 - 1`` as in the
       base, and the second stage sees class 2 and shifts by two. It is the
       one saturation left in the final revision, and no final case reached
       it: fullscale alternates by plane, so its x pairs are equal.
     - moderate
     - Added the case fullrow (1,024 saturated differences in each grid, all
       in the first stage, forward shifts starting 1, 2, exponents 4 and 4).
       The model counts saturations after the first forward stage apart, and
       the case generator fails on any.
     - tests/cases_final/fullrow, model self-test
       ``test_only_the_first_stage_saturates``; to be tested by the final
       bench: fullrow
   * - 2
     - Job 1 ends with grid B's last inverse x stage. The slices hold its
       class on ``scale_flag`` until they take job 2's load command, several
       cycles after the sequencer's job start, so the top's flag registers,
       cleared at the job start, take the old class again. The text promised
       clean flags at each job's start, and also said that loads leave
       ``scale_flag`` unchanged.
     - minor
     - No design change: the sequencer takes a class only ``L + 5`` cycles
       after a lane command's ``seq_done``, and the first forward stage
       takes none. The text now says where each item is cleared, and that
       the shift sums are what must be cleared at a job's start.
     - model self-test ``test_second_job_starts_clean`` (fullscale then
       small, small then fullscale, split then aligna); to be tested by the
       final bench: small, then a G load and fullscale. After small every
       class is 0, so a first stage that took a stale class would shift by
       0 and saturate, and uncleared sums would read 5 and 5 instead of 4
       and 4.
   * - 3
     - The first inverse stage of A takes the class of sub-pass 2 and that
       of B the class of sub-pass 3, as specified. But sub-passes 2 and 3
       wrote class 0 in every generated case, so both first inverse stages
       shifted by 0 and EXP_A equalled EXP_B everywhere. An RTL that swapped
       the two sources, or tied the first inverse shift to 0, passed every
       case.
     - moderate
     - Added the case split, one cosine wave at ``kx = 4`` and 0.7 of full
       scale, grid B half a cell on, G near 2. Sub-passes 1, 2 and 3 write
       classes 1, 1 and 0, the first inverse stages shift A by one and B by
       none, and the exponents are 3 and 2.
     - tests/cases_final/split, model self-test
       ``test_first_inverse_stages_follow_sub_passes_2_and_3`` (seen to fail
       with the sources swapped); to be tested by the final bench: split,
       with EXP_A 3 and EXP_B 2
   * - 4
     - The saturation argument said that after a shift of ``c`` every sum
       and difference has parts within 2^30. In the DIT butterfly it does
       not: class 0 inputs ``a = b = (2^29 - 1)(1 + i)`` at ``u = 8`` give
       ``t = (0, 759,250,943)`` and ``a + t = (536,870,911,
       1,296,121,854)``, above 2^30. The argument also left out sub-passes
       1 and 3, whose factor has a modulus of up to ``1 + 3.73e-6``.
     - minor
     - The conclusion holds, so the design stands. The text now argues on the
       modulus. Sub-pass 1 gives the largest results, within
       ``sqrt(2) 2^30 (1 + 7.5e-6) + 2``, under the stated bound. It follows
       that only the first forward stage can saturate, so a testbench may
       flag any later saturation and the DIT butterfly needs no saturation
       logic.
     - model self-test ``test_lane_operations_stay_in_range`` (every lane
       operation at the extremes of its input class; seen to fail with DIF
       shifts one below the class, at 3.04e9), the case generator's check on
       every final case
   * - 5
     - Reset in mid-job. A core reset alone clears the flags, classes, sums
       and exponents with the rest of the core. An APB reset alone was not
       written for EXP_A and EXP_B, and the interface said that status is
       sent only when it changes, which would leave them at 0 until the next
       job ends. The RTL sends the word again whenever its handshake is idle.
     - minor
     - The interface now says that the status word is sent again each time
       its handshake returns to idle, and what EXP_A and EXP_B read after
       each reset alone: after ``presetn``, 0 and then the last job's
       values; after ``rst_n``, the old values until the first word after
       the reset, then 0 until a job ends.
     - to be tested by the final bench: ``+test=reset_apb`` and
       ``+test=reset_core`` reading EXP_A and EXP_B, with a job after the
       core reset
   * - 6
     - Flag round trip at every size. Checked against the base RTL: the
       sequencer sees ``seq_done`` at ``D + 1`` and issues B's stage at
       ``D + 2``, B's first read reaches the banks at ``D + 6``, B's
       ``seq_done`` comes at ``D + W + 5`` and A's next stage issues at
       ``D + W + 7``. A's last result is in the lane's output register at
       ``D + 13`` and written at ``D + 14``. The class is ready 115, 243,
       499 and 1,011 cycles early at ``W`` of 128, 256, 512 and 1,024, and a
       command would wait only if ``L`` exceeded ``W + 1``.
     - none
     - The table stands. The grids' results cannot mix in a slice's class,
       because A's last result leaves the lane 6 cycles before B's first.
     - to be tested by the final bench: every case, at each size it has
       (16x16x16 is the smallest, ``W = 128``), and the workload's exact
       cycle count
   * - 7
     - The class logic placed on a lane's gated clock. After B's last
       forward y stage no lane command follows (the transposes use no
       lane), and the lane gate passes its last edge at the end of
       ``D + L + 1``, since ``lane_clk_en`` follows the write pipeline. The
       class due at ``D + L + 4`` never reaches ``scale_flag``, and B's first
       z stage takes A's class.
     - serious
     - The specification now requires the class logic to run on the slice's
       clock.
     - to be tested by the final bench: s161616, aligna, alignt and fullrow,
       whose grids end the forward y pass in different classes. No case
       differs at the inverse transpose, where both grids have class 0.
   * - 8
     - A patch that adds one lane stage makes ``L_MIN`` 15, and ``L mod 4 = 2``
       brings ``L`` to 18. The text said only that the flag events move.
     - minor
     - The specification now gives the cost: 28 cycles a pair for each step
       of 4, at the seven commands that wait for writes, so 44,550 cycles at
       ``L = 18``. The bench's exact figure must follow ``L``.
     - model replay of the 32x32x16 job (40,579, 40,607 and 40,635 slice
       cycles at ``L`` of 14, 18 and 22); the final bench's workload count
   * - 9
     - Open question: alignment on T's input path. In sub-pass 2 bin 0 of T
       goes from the lane's input port straight into its operand register
       (``bin_b``), on a path that ends at +40.9 ps in the base. A rounding
       shift of 0 to 28 places, five mux levels and a 32-bit increment, does
       not fit there, and a lane stage for it costs ``L = 18``.
     - moderate
     - T is now aligned in sub-pass 1, as ``T = mul(B, -p, 16 + dB)``, by
       the multiplier's variable rounding point and its five-bit final
       shift, which the influence product already uses. A stays in sub-pass
       2 and is rounded after the lane's stage-1 register, whose paths to
       ``bin_a`` and ``stage2_bin1`` keep at least +367 ps. T is rounded once
       instead of twice. The model, its float bound and the cases s161616
       and asym changed, and the float check still holds (largest error 1.9
       LSB).
     - tests/cases_final (aligna, alignt, s161616, s161616b, asym), model
       self-tests ``test_alignment_both_ways`` and
       ``test_float_check_sees_wrong_alignment``
   * - 10
     - Open question: the ``F_A - F_B`` count in every slice. The text gave
       as its reason that the command has no room for an alignment of 28,
       but spectral commands leave bits 10:4 unread, and bits 10:6 hold 0 to
       31. The count was an eighth copy of what the sequencer's sums hold,
       with a clear of its own at the load command.
     - minor
     - The sequencer sends ``dB`` in sub-pass 1's command and ``dA`` in
       sub-pass 2's, in ``seq_cmd[10:6]``. The slices keep no count.
     - to be tested by the final bench: aligna and alignt (13 in sub-pass
       2's and sub-pass 1's command)
   * - 11
     - Open question: the variable shift on the write-back path. The base's
       +2.0 ps is the slice's sign-off slack on a scan input path
       (runs/slice_route), not on the write-back. The DIT sum reaches
       ``out_word`` at +28.2 ps and ``result_b`` at +40.6 ps. The DIF's
       shift sits before the multiplier, on paths into the multiplier's
       operand register (worst +24.1 ps) and into ``tag_side[0]`` (worst
       +29.1 ps). A select of 0, 1 or 2 places is about one gate level on
       each.
     - moderate
     - Left to the RTL patch, with this plan: add ``2^(k-1)`` to the DIT's
       ``a`` in one of the four ``tag_side`` stages and to the DIF's operands
       as they load, leave out the DIT saturation (case 4), and merge the
       shift select into the existing output select. If the patched slice
       still misses, add a lane stage (case 8). The class taps only bits 31
       to 29 of each part of ``out_word``, whose path to the write data
       register keeps +416 ps.
     - open for the RTL patch: placed and routed timing of the patched
       slice at SS
   * - 12
     - Open question: the status word. -13 to 45 needs 7-bit two's
       complement, since 6 bits hold -32 to 31. Two such fields replace the
       4-bit one, and the word grows from 60 to 70 bits.
     - none
     - It stays one held register, loaded under one enable while its
       handshake is idle, and the crossing check names it as a qualified
       crossing by instance (``u_apb_regs.status_held``), so it needs no new
       entry while the name is kept. The register file sign-extends bit 6.
     - to be tested by the final bench: EXP_A and EXP_B of small (-10,
       0xFFFFFFF6) and split (3 and 2); the final revision's crossing check
   * - 13
     - Open question: the exponent's range. ``E_g`` lies in ``2 - S`` to
       ``3S``. The low end is reached (small, and a job of zero grids). The
       high end is loose, because a shift of 2 halves the modulus and
       classes of 2 cannot follow one another after the second stage.
     - none
     - The range is a bound and is kept, and 7 bits hold it.
     - model self-test ``test_exponent_of_an_empty_job``, case small

Open for the RTL patch are the timing of case 11, which only the patched
slice's placed timing decides, and the lane stage and cycle figure that
follow from it (case 8). Every case above is written down for the final
bench. None of them has run on RTL yet, because the patch does not exist.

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
     - Passed. ``make model`` passes all 31 self-tests. In the float check's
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
   * - ``+test=status_end,reset_order,reset_stream``
     - one run of three tests: STATUS polled across job ends placed over the
       status handshake, with JOBS, CYCLES, EXP_A and EXP_B read as soon as
       busy reads clear; a core command in the first access after both resets
       with ``rst_n`` released first; ``gin_ready`` and ``pout_valid`` as
       ``rst_n`` falls between ``clk`` edges, against the third edge
     - Failed on the RTL before commit a8308e5 in both revisions and passed
       after it (run record *Top layouts after the status, reset and
       stream-output mends*). In the final revision the three follow
       ``+test=scaling`` in its run, since the sign-off command allows 12 bench
       runs.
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
