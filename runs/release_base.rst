Release run of the base revision
================================

One ``make signoff`` from a clean clone at commit ffa656c, with an empty build
folder, rebuilt both levels from synthesis to GDS, ran the whole sign-off of
each with ``--record`` and then every own check. The runs are slice_signoff_3
and top_signoff_3. The layouts are bit for bit those of the earlier runs on the
same sources (the slice's DEF and netlist, and the top's DEF, compared equal),
so the run also confirms that the flow repeats exactly at its pinned thread
counts. The whole run took about two and a half hours.

Two earlier starts stopped at the top's synthesis and were restarted from a
clean clone after each fix: the top's synthesis did not wait for the slice's
hand-off LEF, and the top's sign-off reads the slice's typical view, which no
rule before it built. Both are now prerequisites.

Sign-off
--------

::

    SIGNOFF PASS pme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.001997 ns (at least 0), scan_in[0] to u_xbar.g_channel[0].rdata0_q[0]$_DFFE_PP_/SI
    slack hold/func/FF 0.00528 ns (at least 0), u_xbar.g_channel[3].rdata1_q[28]$_DFFE_PP_/QN to u_xbar.g_channel[3].rdata0_q[91]$_DFFE_PP_/SI
    ir drop/VSS 0.50971 % (at most 0.8), 3.57 mV at sram_clock_9 (133.272, 137.16)
    mutants all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
    mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.024528 ns (at least 0), u_slice_0/pout_valid to u_pout.west_data[72]$_DFFE_PP_/D
    slack hold/func/FF 0.010475 ns (at least 0), u_pout.out_data[172]$_DFFE_PP_/QN to u_pout.memory[10][141]$_DFFE_PP_/SI
    slack output_hold/func/FF 0.054451 ns (at least 0), u_pout.out_data[13]$_DFFE_PP_/QN to pout_data[13]
    clocks slew/func/TT 25.437 ps (at most 60), u_pout.east_data[38]$_DFFE_PP_/CLK; 0 of 10110 pins over
    ir drop/VDD 1.1069 % (at most 2.2), 7.75 mV at clock_line_out (403.38, 296.19)
    ir drop/VSS 1.1901 % (at most 2.2), 8.33 mV at clock_root (400.95, 261.9)
    mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

The top's setup at SS fell from +40.7 ps (top_signoff_2) to +24.5 ps, because
its registers now take their clock about 14 ps later at SS to match the slices'
(runs/top_clock_line.rst). The slice drew 26 of 30 mutants over all modules
against 27 in slice_signoff_2: the proof that sets slice mutant 24 aside ran out
of its CPU time while the top's flow shared the machine, so that mutant counted
as a survivor. The bar of 26 still holds.

Own checks
----------

=============  =======  =============================================================
check          verdict  figures
=============  =======  =============================================================
scan-shift     PASS     slice 2 chains (5935, 5934); top 19 chains, all 105,062 flops
xcheck         PASS     2,261 core and 161 APB cycles after reset, none unknown
flat-timing    PASS     setup +13.5 ps (func, slow), hold +0.8 ps (func, fast)
clock-tree     PASS     insertion 598.0 ps (func, slow), skew 38.0 ps (func, fast)
utilization    PASS     58.5% at the floorplan, 66.1% at the end, channels 10.10 um
slvt-share     PASS     slice 10.0%, top 20.3%, both levels 11.0%
idle-power     PASS     4.85 mW idle against 282.34 mW at full load, 1.7%, estimate
=============  =======  =============================================================

Open
----

- Flat timing passes hold by 0.8 ps at ``pout_data[145]`` at FF. The margin
  rests on the router's layer choice for the top's clock line
  (runs/top_clock_line.rst).
- The typical-only SRAM view makes every power figure an estimate.
