Slice routing
=============

These runs take the slice from its placement to a routed, signed-off GDS
(``make route-slice gds-slice views-slice``), on the RTL of commit f3279e9 and
the flow of commit 36d40c3. From the clock tree on, every stage times SS and FF
together, each with the SRAM's one view, and the scan controls are left free so
that hold repair sees the shift paths. Each stage runs on eight threads pinned
to CPUs 0 to 7 and saves its database under ``build/pme_slice``.

Stages of the final run
-----------------------

Slack is the flow's own, in ps, on estimated wires up to global routing and on
extracted wires after it. The tree stage is read before hold repair.

==============  ========  ==========  =========  ==========  ====  ==========  =========
stage           WNS       TNS         hold       hold TNS    DRC   cells um2   wall (s)
==============  ========  ==========  =========  ==========  ====  ==========  =========
placed          +15.9     0                                        7,999       8
cts             -16.3     -98.5       -58.7      -10,830           8,103       7
repaired        +21.2     0           +9.2       0                 8,366       13
grouted         +10.1     0           +8.2       0                 8,667       15
routed          +12.3     0           +4.9       0           0                 22
eco (no edit)   +12.3     0           +4.9       0           0                 5
==============  ========  ==========  =========  ==========  ====  ==========  =========

Synthesis takes about 15 s, floorplan, grid and scan swap 2 s, global
placement 8 s, stitching 1 s, the GDS merge 10 s and the three timing views
10 s, so the whole slice runs in about two minutes. At global routing, before
its repair, setup read -207.7 ps and hold -11.1 ps. The route ends without
overflow. Its tightest gcell asks for 119% of what detailed routing can fill,
and 7% of the die is over 100%. At the inner edge of the near row, 2,402 of
3,640 free M5 tracks are used (66.0%), and 3,130 of 4,222 vertical tracks
with the pin channels' M3 (74.1%). Detailed routing ends with no violation. The picture of the routed slice,
``doc/images/pme_slice_layout.png``, comes from ``make image-slice``, which
draws the final DEF without the supply grid and the fillers.

Clock tree
----------

The entry gate (ICGx4) stands at the clock pin, in the middle pin channel of
the near row. The register tree is built of LVT buffers with a 40 ps skew bound
and a 60 ps slew aim, on wires estimated on M5, and is routed on M4 to M6.

=======  ==================  ==========  ==========  ==============
corner   insertion (ps)      mean (ps)   skew (ps)   SRAM lead (ps)
=======  ==================  ==========  ==========  ==============
SS       306.0 to 331.9      315.4       25.9        88.4 to 109.4
FF       179.9 to 206.2      195.0       26.3        46.4 to 67.0
=======  ==================  ==========  ==========  ==============

Insertion counts from the clock pin to the register clock pins. The SRAM lead
is, for each macro, the mean arrival at the earliest register that drives it
less the mean arrival at its clock pin.

The macros are taken off the tree while it is built and hang on a branch of
their own from the gate's output: a BUFx24 for each macro row at the edge of
the central channel, and a BUFx24 at the two clock pins of each pin channel.
Three layouts of that branch came before it:

- Each pair tapped the register tree at the nearest net early enough at FF.
  Only nets near the root qualified, so ten buffers hung on one net with up
  to 191 um of wire. Leaf skew rose from 32.6 ps to 149 ps at SS.
- A root buffer, then a buffer for each row, fed the pin channels. The north
  row's clock pins lay on the die's north edge, 220 um from the gate, and
  were clocked 161 to 178 ps after the clock pin at FF, against registers from
  about 170 ps, so no lead was possible there.
- The north row is now mirrored about x (R180 and MX in place of MY and R0),
  half a track off the grid so that its M4 pins stay on track. Both rows' clock
  pins then face the central channel, and the branch from the gate reaches
  every macro 46 ps or more ahead of its registers at FF.

Constraints and repair
----------------------

With the scan enable free and no other change, placement ended at -165.1 ps
and -515.8 ns of TNS: scan_en, with 60% of the period outside, reached 12,100
scan and gate enables through no tree yet, and setup repair spent itself on
those ends (``clockgate$_128/SE`` at -1,068 ps). scan_en settles within the
shift clock's 10 ns, so the flow now sets a setup false path from it when the
enable is free, and keeps its hold. Placement then met timing at +9.0 ps.

With clock nets allowed on M2, global routing lengthened the tree by about
80 ps at SS over the M5 estimate, and repair at global routing ended at
-19.6 ps on ``rst_n`` into the entry gate's enable. Routed on M4 to M6, the
same stage ended at -5.8 ps.

Sign-off found four inputs (``gin_valid``, ``pout_ready``, ``rst_n`` and
``seq_clk_en``) that meet logic with no buffer. Each input that feeds more than
register data pins now gets a buffer at its pin, held against later repair.
As BUFx4, the buffer on ``gin_valid`` left -2.4 ps after the ECO on the gating
check of ``clockgate$_144``, whose clock arrives 117 ps ahead of the mean
register. As BUFx12f the routed slice met timing at +6.3 ps. A later sign-off
found ``seq_cmd[5]``, whose synthesis buffer repair had removed, so the inputs
are checked again before routing.

=====================  ==============  ============  ===========
run                    stage           WNS (ps)      TNS (ps)
=====================  ==============  ============  ===========
slice_stitch_free      placed          -165.1        -515,842
slice_stitch           placed          +9.0          0
slice_route_clock_m2   grouted         -19.6         -74.1
slice_route_clock_m4   grouted         -5.8          -6.1
slice_route_bufx4      eco             -2.4          -2.4
slice_route            eco             +12.3         0
=====================  ==============  ============  ===========

Scan
----

Two chains of 5,935 and 5,934 flops are stitched by place after the first
global placement: chain 0 takes the west half from ``scan_in[0]`` and chain 1
the east half from ``scan_in[1]``, each in twelve columns walked up and down,
so both end near their outputs in the middle of the port edge. The chains
invert at each SDFHx1, which has only QN. scan_en reaches every scan and gate
enable through a buffer at its pin and the tree that electrical repair builds.
The slice holds no synchronizer, so no chain can end on one.

Sign-off
--------

``signoff run signoff/pme_slice.toml --record`` on the routed slice (run
slice_signoff, 21 minutes) passes every check that applies::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS pme_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ========  ========  ========
figure                         SS        TT        FF
=============================  ========  ========  ========
setup slack, func (ps)         +2.0      +79.0     +111.6
hold slack, func (ps)          +9.6      +9.4      +5.3
clock arrival, mean (ps)       313.0     237.0     195.9
=============================  ========  ========  ========

Clock skew reads 31.8 ps, the clock-pin slew 52.1 ps, and the port registers
lie within 19.5 ps of the mean. Shift mode has +3,718 ps of setup and the same
+5.3 ps of hold. The router and the deck find no violation (49,500 markers in
the twelve rules that stock blocks break are not judged), the static drop is
0.51% and the power 148.2 mW, of which the SRAMs take 116.8 mW at their
stated 2 mW each and their Liberty. The utilization is 89.7% with the macros.

The worst setup path at SS runs from ``scan_in[0]`` through six hold buffers,
which the shift mode's hold asked for, into the first flop's scan input. It
is a scan path timed at the functional period, with 60% of the period given
outside. The sign-off reads setup about 10 ps worse than the flow's
extraction (+12.3 ps).

The first whole run had failed only on the pending rows that nothing failed
under, and on two open items: the tied ``scale_flag`` outputs and the unread
``scan_mode`` and ``seq_cmd[15:14]``, now listed with their reasons, and the
unbuffered ``seq_cmd[5]``. The pending list of the slice is now empty.

Not checked here: the chains are not flushed in simulation, and shift mode is
timed but its function is not tested.
