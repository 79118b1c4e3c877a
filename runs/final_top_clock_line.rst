Final top clock line
====================

The final top held its core-clock outputs by a typed 48 ps more than the
base (``FINAL_PORT_HOLD``), calibrated from one flat-timing run. That margin
over-constrained the outputs against the top's own register mean, added 278
hold buffers and took the outputs' setup at SS from about 104 to 38 ps.

Cause
-----

The top's register branch runs along a wire line that was tuned on the base
(run record *Top register branch against the slices across corners*). We
read the mean clock arrival at the top's flops and at the slices' flops in
flat timing of both routed levels (func mode, no derates), on the final top
with the base's 140 um line and without the port hold ECO:

=====================  ==========  ==========
mean arrival (ps)      SS          FF
=====================  ==========  ==========
slices' flops          590.5       387.1
top's flops            572.9       368.3
top less slices        -17.6       -18.8
=====================  ==========  ==========

Against the base (slices' flops at 563.7 and 369.1 ps) the final slices'
registers sit 26.8 ps later at SS and 18.0 ps later at FF, while the top's
branch moved by 3.3 ps. The offset is nearly the same at both corners, which
is the signature of wire rather than cells, so the line, not the buffer
chain, is the knob. The slices' registers moved later behind their pins,
not inside the view: the slice view's latest insertion rose by only 6.2 ps
(SS) and 6.6 ps (FF).

Runs
----

Each run rebuilt the final top from its clock tree on the same placement, at
4 threads, and ran the flat timing and clock tree checks of both final levels.
Offsets are top less slices, hold and setup are flat timing's worst in func
mode (shift mode gave the same hold and more setup).

===========  =========================  ========  ========  ===========  =========  ========  ========
run          register branch            offset    offset    hold FF      hold TT    setup SS  skew
                                        SS        FF
===========  =========================  ========  ========  ===========  =========  ========  ========
final_top_3  140 um, 48 ps port hold    n/a       n/a       +7.0 ps      n/a        +3.0 ps   60.1 ps
line_140     140 um, no port ECO        -17.6 ps  -18.8 ps  -18.2 ps     -8.2 ps    +3.0 ps   60.1 ps
line_140_b   140 um and one BUFx4       +21.4 ps  +4.6 ps   -0.6 ps      +13.8 ps   +3.0 ps   76.0 ps
line_160     160 um                     +3.8 ps   -1.8 ps   -4.5 ps      +7.1 ps    +3.0 ps   59.6 ps
line_150     150 um                     -1.3 ps   -6.2 ps   -0.5 ps      +9.9 ps    +3.0 ps   59.9 ps
final_top_4  150 um, flat port ECO      -1.3 ps   -6.2 ps   +4.3 ps      +13.8 ps   +3.0 ps   59.9 ps
===========  =========================  ========  ========  ===========  =========  ========  ========

The 150 um line tracks the slices from SS to FF within 5 ps, and is the
final revision's (``FINAL_CLOCK_LINE_REACH``). A buffer added at SS lands
late there and overshoots both corners. The worst hold still falls at the
outputs (``pout_data[145]``, ``gin_ready``), because a port's own register
sits early in the top's tree against a mean that the slices' 96,480 flops set,
and the line alone cannot give those few picoseconds back at every output.

Derived port hold
-----------------

The port hold ECO therefore stays, with its figure taken from flat timing
instead of a typed number. After the base's ECO stage, one session at FF links
the routed top and the routed final slice flat under the specification's
uncertainty and derates and writes each core-clock output's hold slack
(``flow/top/flat_ports.tcl``). The final ECO reads the top's own hold at each
output, holds each output by the difference, and repairs to its usual 4 ps
margin. On final_top_4 the widest difference was 33.4 ps and 126 hold buffers
went in (278 at 48 ps). The flow then closed at +23.6 ps setup and +10.9 ps
hold on its own constraints::

    final eco: 258 outputs held by what flat timing reads them short, at most 33.4 ps
    flat-timing: PASS, worst setup slack 3.0 ps (func slow, TNS 0.0), worst hold slack 4.3 ps (func fast, TNS 0.0), 6 sessions
    clock-tree: PASS, insertion at most 609.9 ps (func slow, limit 650), skew at most 59.9 ps (func slow, limit 120)

The final ECO stops when the flat figures do not cover every core-clock
output. Fed a copy of the flat report with its last line cut, it failed::

    Error: final_eco.tcl, 27 final eco: flat hold for 257 of 258 outputs

Sign-off's timing groups on final_top_4 (``--only slack,electrical,frozen``)
passed: setup +29.6 ps at SS (``pout_ready`` to ``u_pout.skid_select[3]``),
hold +10.1 ps at FF, output hold +60.5 ps at FF and output setup +129.7 ps
at SS, with the pins, pin order and outline frozen.

Skew
----

Skew over both final levels was 60.1 ps and is 59.9 ps after the retune. It
lies inside the final slice's own tree, from ``seq_clk_en_q`` (550.1 ps at
SS), which feeds the clock gates' enables and is clocked early, to the
crossbar's ``rdata1_q`` registers (609.9 ps). The top's registers sit inside
that span at every run above but line_140_b, so the line does not move the
figure. The base's 38.0 ps (at FF) has ends of the same kind.

Open
----

- The line's delay still rests on the router's layer choice for its two nets,
  as in the base. A change to the final top's placement needs the reach read
  again from flat timing, while the port hold follows by itself.
- The setup figure of +3.0 ps at SS is inside the final slice and unchanged
  by these runs.
- The final top's layout of final_top_4 differs from the one signed off in
  the earlier release run, so its sign-off figures come from the release
  run of 1.0 (run record *Release 1.0*).

After the RTL mends
-------------------

The top's RTL mends (run record *Top RTL mends*) gave the final top a new
placement, and on it the 150 um line left the top's registers 18.0 ps (SS) and
17.1 ps (FF) before the slices' (``make clock-offset`` on the final folders).
Flat timing then read 232 of the 258 core-clock outputs below zero before the
port hold ECO (down to -11.7 ps at ``pout_data[148]``), and the ECO's delay
cells took the outputs' flat setup to -5.4 ps.

Runs line_160_m to line_185_m rebuilt the final top from its clock tree on
that placement with the line's reach alone changed, at 4 threads each in
folders of their own, and were read by the clock offset, the flat hold of the
outputs before the port hold ECO, the ECO's count, and the flat timing and
clock tree checks in func mode:

===========  ========  ========  ==============  ============  ===========  ==========  ========
run          offset    offset    outputs' flat   outputs held  flat setup   flat hold   skew
             SS        FF        hold before     by the ECO    SS           FF
===========  ========  ========  ==============  ============  ===========  ==========  ========
line_150_m   -18.0 ps  -17.1 ps  -11.7 ps        254, 59.8 ps  -5.4 ps      +4.3 ps     77.8 ps
line_160_m   +7.8 ps   +5.1 ps   +2.7 ps         21, 25.8 ps   +3.0 ps      +4.2 ps     74.5 ps
line_165_m   +6.1 ps   +2.7 ps   +0.4 ps         75, 38.2 ps   -1.7 ps      +4.3 ps     n/a
line_170_m   +12.5 ps  +8.6 ps   +5.2 ps         0             +3.0 ps      +1.6 ps     65.7 ps
line_185_m   n/a       n/a       +22.7 ps        0             n/a          n/a         n/a
===========  ========  ========  ==============  ============  ===========  ==========  ========

The line's routed delay does not follow its length (150 to 160 um moved the
registers by 26 ps, 160 to 165 um by -2 ps), as the open item above says of
the router's layer choice. At 165 um the ECO held ``pout_valid`` and its delay
cells cost 1.7 ps of its flat setup; at 170 um the top's registers sat late
enough that ``pout_ready``'s flat hold into ``u_pout.skid_select[1]`` fell to
+1.6 ps. The final revision takes 160 um (``FINAL_CLOCK_LINE_REACH``): the
flat setup left is inside the final slice (+3.0 ps, as before), and the worst
flat hold is at the ECO's margin. The final top rebuilt in its own folder with
that setting gave the same DEF as line_160_m (MD5 ``18de5f93...``).
