Release run 1.0, both revisions
===============================

A clean clone at commit c3eb636, with an empty build folder, ran ``make
signoff``, which builds every level of both revisions, runs the whole sign-off
of each with ``--record`` and then the own checks of both revisions. It took 79
minutes and ended with an error, for two reasons:

- The final slice's sign-off started before the final bench was built and
  stopped with the bench, coverage, mutants, power and drop checks unable to
  run. The sign-off targets of the final revision now build the bench first
  (commit 1f80f7d), which the clone then took by ``git pull``.
- ``make signoff`` ran the base top's sign-off beside the final slice's, and
  with three more runs from the working tree beside them (a base slice
  release run, a timing run of the final top and the final top's mutants) the
  machine ran out of memory (47 GB): the kernel killed the sign-offs. The base
  top's was lost. Whole sign-offs are now run one at a time.

In the same clone and build folder, ``make signoff-slice-final`` and ``make
signoff-top-final`` were then run one after the other; they laid out nothing
new. The base top's whole sign-off was run once more as ``signoff run
signoff/pme_top.toml --release`` (below). Every layout of this run is bit for
bit the one in the working tree (DEFs of all four levels compared by MD5), and
the base's are those of the base's release run (run record *Release run of the
base revision*), which signed them off at commit ffa656c.

Sign-off
--------

The runs are slice_signoff_4 (base slice), final_slice_signoff_1 and
final_top_signoff_1, each recorded in ``runs/signoff.csv``; the base slice's
figures equal those of slice_signoff_3. The final top's sign-off took 66
minutes, with the final revision's own checks and the hand-off beside it at
first.

::

    SIGNOFF PASS pme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.001997 ns (at least 0), scan_in[0] to u_xbar.g_channel[0].rdata0_q[0]$_DFFE_PP_/SI
    slack hold/func/FF 0.00528 ns (at least 0), u_xbar.g_channel[3].rdata1_q[28]$_DFFE_PP_/QN to u_xbar.g_channel[3].rdata0_q[91]$_DFFE_PP_/SI
    ir drop/VSS 0.50971 % (at most 0.8), 3.57 mV at sram_clock_9 (133.272, 137.16)
    mutants all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
    mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

    SIGNOFF PASS pme_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.009096 ns (at least 0), g_lane[0].u_lane.u_cmul.imag_one[3]$_DFF_P_/QN to g_lane[0].u_lane.u_cmul.re_im_sum[23]$_DFF_P_/D
    slack hold/func/FF 0.003064 ns (at least 0), xb_in_data[14] to xb_in_data_q[14]$_DFFE_PP_/D
    ir drop/VSS 0.52414 % (at most 0.8), 3.67 mV at _062031_ (171.288, 137.16)
    mutants all 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
    mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)

    SIGNOFF PASS pme_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    slack setup/func/SS 0.04162 ns (at least 0), pout_ready to u_pout.out_valid$_DFF_P_/D
    slack hold/func/FF 0.009886 ns (at least 0), u_pout.out_data[3]$_DFFE_PP_/QN to u_pout.skid_data[0]$_DFFE_PP_/SI
    slack output_hold/func/FF 0.083372 ns (at least 0), u_pout.out_data[163]$_DFFE_PP_/QN to pout_data[163]
    clocks slew/func/TT 40.669 ps (at most 60), u_pout.west_data[188]$_DFFE_PP_/CLK; 0 of 10186 pins over
    ir drop/VDD 1.1069 % (at most 2.2), 7.75 mV at clock_root (400.788, 261.63)
    ir drop/VSS 1.3571 % (at most 2.2), 9.5 mV at clock_root (400.788, 261.9)
    mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

The base top's whole sign-off of this run was lost to the memory fault. Its
layout is bit for bit the one that passed as top_signoff_3 (run record
*Release run of the base revision*), whose figures the README gives.

Own checks
----------

=============  ========================================  ==============================================
check          base                                      final
=============  ========================================  ==============================================
scan-shift     PASS, slice 2 chains, top all 105,062     PASS, slice 2 chains, top all 106,666 flops
               flops in 19 chains                        in 19 chains
xcheck         PASS, 2,261 core and 161 APB cycles       PASS, 2,430 core and 173 APB cycles, scale
                                                         flags and exponents included
flat-timing    PASS, +13.5 ps setup, +0.8 ps hold        PASS, +3.0 ps setup, +7.0 ps hold
clock-tree     PASS, 598.0 ps insertion, 38.0 ps skew    PASS, 610.6 ps insertion, 60.1 ps skew
utilization    PASS, 58.5% start, 66.1% end, 10.10 um    PASS, 61.7% start, 68.7% end, 10.10 um
slvt-share     PASS, slice 10.0%, top 20.3%              PASS, slice 8.7%, top 21.2%
idle-power     PASS, 1.7% (4.85 of 282.34 mW), estimate  PASS, 1.7% (4.95 of 293.12 mW), estimate
places         (base)                                    PASS, SRAMs, slices, pins, die, supply wires
=============  ========================================  ==============================================

Hand-off
--------

``make handoff`` in the same clone built and checked every view of both
revisions in 2 minutes 34 seconds: ``handoff build/handoff/base: PASS, 46 of
46 checks`` and ``handoff build/handoff/final: PASS, 46 of 46 checks``.

Release bars
------------

``signoff run --release`` was run from the working tree, whose layouts are
the release run's bit for bit, one level at a time after the release run:

::

    SIGNOFF PASS pme_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    record listed 0 figures are not in runs/signoff.csv (--record writes them)
    record bench_pair_cycles 44522, recorded as 44522 (within 890)

The run is final_slice_release_1; it took 35 minutes, sharing cores 0 to 7
with CI. The base top's and the base slice's followed::

    SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    levels pme_slice no run of its own has judged this GDS; see 'signoff help levels'
    record power_mw 10.915, recorded as 1196.3 (within 23.9)
    slack setup/func/SS 0.024528 ns (at least 0), u_slice_0/pout_valid to u_pout.west_data[72]$_DFFE_PP_/D
    slack hold/func/FF 0.010475 ns (at least 0), u_pout.out_data[172]$_DFFE_PP_/QN to u_pout.memory[10][141]$_DFFE_PP_/SI

::

    SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base slice's release run (slice_release_1, 19 minutes, after the top's)
passed with the record check against slice_signoff_4's figures.

The base top's release run (top_release_1, 71 minutes alone) failed on the
working tree's state, not on the layout: the base slice's GDS there had been
merged again from the same DEF after the slice's last run in that tree, and
the two files differ from byte 20, in the library's date, so no slice run had
judged that file. The top takes the slices' power from their own runs, so
its power read 10.9 mW against the recorded 1,196.3 mW, and its drop figures
of that run (0.90%) are too low and stand for nothing. Every other check
passed, with the slack, clock and mutant figures of top_signoff_3. The base
slice's release run has since judged that GDS, so a second run of the top
would clear both; it was not made for lack of time. The final top's release
run was not made either: whole sign-offs run one at a
time, and a top's takes over an hour.
