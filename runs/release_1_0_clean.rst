Release 1.0, one clean run
==========================

A fresh clone of main at commit c1e1c3b, with an empty build folder (a link
to a new, empty folder outside the checkout) and an empty HOME, ran ``make signoff``
in its committed order, with every whole sign-off under the release bars
(``--release``), then ``make handoff`` and the layout pictures. It started at
13:16 and ended at 16:43 with exit status 0, after 3 hours 26 minutes (12,396 s).

A first start at commit 6fc7cfc asked for ``--release --record`` together,
and each sign-off stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That run was stopped after 20 minutes, ``SIGNOFF_BARS`` became ``--release``
alone (commit c1e1c3b), and the clean run started again from a new clone. A
release run compares its figures with ``runs/signoff.csv`` and writes none,
so this run's figures stand in its reports, below and in the README. The
record of ``pme_top_final`` in ``runs/signoff.csv`` holds final_top_signoff_1
(the earlier layout), and the release run judged the new layout against it.

Layouts
-------

Every DEF of the clone equals the working tree's by MD5: base slice
``2be67809...``, base top ``db8f9064...``, final slice ``9e9b6e04...`` and
final top ``4b2add43...`` (final_top_4, run record *Final top clock line*).
The base slice's GDS equals the working tree's merge (run record
*Reproducible GDS and layouts*).

Release verdicts
----------------

===============  ======================  ==============================================================
level            run                     verdict
===============  ======================  ==============================================================
pme_slice        slice_release_2         SIGNOFF PASS, 28 passed, record included
pme_top          top_release_2           SIGNOFF PASS, 29 passed, levels and record included, 70 min
pme_slice_final  final_slice_release_2   SIGNOFF PASS, 29 passed, record and frozen included
pme_top_final    final_top_release_2     SIGNOFF PASS, 30 passed, levels, record and frozen
                                         included, 60 min
===============  ======================  ==============================================================

::

    SIGNOFF PASS pme_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    slack setup/func/SS 0.001997 ns (at least 0), scan_in[0] to u_xbar.g_channel[0].rdata0_q[0]$_DFFE_PP_/SI
    slack hold/func/FF 0.00528 ns (at least 0), u_xbar.g_channel[3].rdata1_q[28]$_DFFE_PP_/QN to u_xbar.g_channel[3].rdata0_q[91]$_DFFE_PP_/SI
    ir drop/VSS 0.50971 % (at most 0.8), 3.57 mV at sram_clock_9 (133.272, 137.16)
    mutants all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
    mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
    record setup_slack_ns 0.001997, recorded as 0.001997 (within 0.0142)

    SIGNOFF PASS pme_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    slack setup/func/SS 0.024528 ns (at least 0), u_slice_0/pout_valid to u_pout.west_data[72]$_DFFE_PP_/D
    slack hold/func/FF 0.010475 ns (at least 0), u_pout.out_data[172]$_DFFE_PP_/QN to u_pout.memory[10][141]$_DFFE_PP_/SI
    ir drop/VSS 1.1901 % (at most 2.2), 8.33 mV at clock_root (400.95, 261.9)
    clocks slew/func/TT 25.437 ps (at most 60), u_pout.east_data[38]$_DFFE_PP_/CLK; 0 of 10110 pins over
    mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
    levels pme_slice .../signoff/pme_slice/report.json says PASS
    record power_mw 1196.3, recorded as 1196.3 (within 23.9)

    SIGNOFF PASS pme_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    slack setup/func/SS 0.009096 ns (at least 0), g_lane[0].u_lane.u_cmul.imag_one[3]$_DFF_P_/QN to g_lane[0].u_lane.u_cmul.re_im_sum[23]$_DFF_P_/D
    slack hold/func/FF 0.003064 ns (at least 0), xb_in_data[14] to xb_in_data_q[14]$_DFFE_PP_/D
    ir drop/VSS 0.52414 % (at most 0.8), 3.67 mV at _062031_ (171.288, 137.16)
    mutants all 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
    mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)

    SIGNOFF PASS pme_top_final: 30 passed; not applicable: lock, antenna, rebuilt, faults
    slack setup/func/SS 0.029615 ns (at least 0), pout_ready to u_pout.skid_select[3]$_DFF_P_/D
    slack hold/func/FF 0.010137 ns (at least 0), u_pout.out_data[193]$_DFFE_PP_/QN to u_pout.skid_data[193]$_DFFE_PP_/SI
    slack output_hold/func/FF 0.060538 ns (at least 0), u_pout.out_data[35]$_DFFE_PP_/QN to pout_data[35]
    ir drop/VSS 1.2253 % (at most 2.2), 8.58 mV at clock_root (400.788, 261.9)
    clocks slew/func/TT 32.397 ps (at most 60), u_pout.west_data[188]$_DFFE_PP_/CLK; 0 of 10186 pins over
    mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
    record setup_slack_ns 0.029615, recorded as 0.04162 (within 0.0142)
    record cell_area_um2 7390, recorded as 7401.2 (within 148)

The base slice's draw caught 26 of 30 here against 27 in slice_signoff_4,
which is slice mutant 24's proof running out, as the verification notes say.

Own checks
----------

=============  ==============================================  ==============================================
check          base                                            final
=============  ==============================================  ==============================================
scan-shift     PASS, slice 2 chains, top 19 chains, all        PASS, slice 2 chains, top 19 chains, all
               105,062 flops                                   106,666 flops
xcheck         PASS, 2,261 core and 161 APB cycles             PASS, 2,430 core and 173 APB cycles, scale
                                                               flags and exponents included
flat-timing    PASS, +13.5 ps setup, +0.8 ps hold              PASS, +3.0 ps setup, +4.3 ps hold
clock-tree     PASS, 598.0 ps insertion, 38.0 ps skew          PASS, 609.9 ps insertion, 59.9 ps skew
utilization    PASS, 58.5% start, 66.1% end, 10.10 um          PASS, 61.7% start, 68.7% end, 10.10 um
slvt-share     PASS, slice 10.0%, top 20.3%                    PASS, slice 8.7%, top 20.0%
idle-power     PASS, 1.7% (4.85 of 282.34 mW), estimate        PASS, 1.7% (4.92 of 293.05 mW), estimate
gate-enables   PASS, 11 of 11 runs                             PASS, 12 of 12 runs
places         (base)                                          PASS, SRAMs, slices, pins, die, supply wires
=============  ==============================================  ==============================================

Hand-off
--------

``make handoff`` in the same clone, after the base's sign-offs and beside the
final slice's, with every layout of both revisions routed and merged, built
and checked every view of both revisions in 2 minutes 11 seconds::

    handoff build/handoff/base: PASS, 46 of 46 checks
    handoff build/handoff/final: PASS, 46 of 46 checks

What is open
------------

- Block scaling awaits numerical qualification, so both revisions ship.
- Power figures rest on the SRAMs' typical-only view and are estimates; the
  SRAM has no layout in the kit and stays an empty cell in both GDS files.
- ``runs/signoff.csv`` was not written by this run (the command does not
  record in a release run); its ``pme_top_final`` rows hold the earlier
  layout's figures, within the record's bands of this run's.
- CI was not timed alone on this machine after the clock-gate enable check
  joined it.
