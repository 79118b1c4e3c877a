Timing exceptions of the top
============================

The top's sign-off (top_signoff_2) reported 22,038 excepted endpoints of
59,760 under 12 exceptions, over both modes. We counted the endpoints that
each exception can reach on the routed top's netlist with the slices' SS
views (fan-out to endpoints, split by the capturing clock):

=========================================  =====  =======================================
exception                                  mode   endpoints
=========================================  =====  =======================================
max delay and no hold, pclk to clk         shift  10,729 by ``scan_en`` (9,999 scan flops,
                                                  730 slice pins and gate test enables),
                                                  7 register paths
max delay and no hold, clk to pclk         shift  119 by ``scan_en``, 64 register paths
max delay and no hold, both directions     func   64 and 7 register paths
``scan_in`` and ``scan_out`` false paths   func   19 and 19
``rst_n`` and ``presetn`` bound, no hold   both   3 and 2
=========================================  =====  =======================================

Almost all of them are shift-mode paths from ``scan_en``. It carries an
input delay against each clock, because the pclk chain's 119 flops need it
timed against pclk and every other scan flop against clk. Each of those
delays also reaches the other clock's flops, and there the crossing
exceptions bound it instead of a timed check. That is right, because the
delay against the flop's own clock times the same pin in full, setup and
hold. The constraints' comment names ``scan_en`` as the one signal that
reaches both clocks in shift.

We also started the crossing exceptions at registers only and gave the
``scan_en`` pairs exceptions of their own. The coverage is the same
endpoints, so nothing was narrowed, and the changed constraints moved the
top's placement and its clock balance (runs/top_clock_line.rst, the runs
marked [1]). That change was withdrawn. Every other exception covers only the
paths its comment gives: the scan data pins in function, the two resets'
paths into their synchronizers and the stream outputs they hold low, and
the register paths between the clocks, each of which ends at a synchronizer
or a held word.
