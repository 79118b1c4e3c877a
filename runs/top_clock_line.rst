Top register branch against the slices across corners
=====================================================

Flat timing of both routed levels (``make flat-timing``) missed hold by
17.6 ps at FF and TT on 255 endpoints, all of them the top's output ports,
on the layout that sign-off passed (top_route_4). A port's budget counts from
the mean clock arrival over the registers, and in the flat netlist that mean
is set by the slices' 95,112 registers against the top's 9,991. We read the
arrivals at both corners in the flat netlist with the routed parasitics of
both levels:

=====================  ==========  ==========  ============================
mean arrival (ps)      SS          FF          FF / SS
=====================  ==========  ==========  ============================
slices' registers      562.9       367.6       0.653
top's registers        556.1       341.8       0.615
top less slices        -6.8        -25.8
=====================  ==========  ==========  ============================

Cause
-----

The two branches share the clock pin's net and then part. The slices' branch
runs through the trunk's buffers and about 400 um of unbuffered wire to each
slice pin (247 ps at SS, 171 ps at FF, a ratio of 0.69), then the slice's own
tree (0.62). The top's branch was a line of four BUFx4 (129 ps at SS, 74 ps
at FF, 0.57) ahead of its own tree (0.61). Wire delay stays from SS to FF
while the cells speed up by 40%, so a line of cells that balanced the two
branches at SS left the top's registers 26 ps early at FF. The top's own
sign-off does not see it, because with the slices as timing views its mean is
taken over its own registers alone.

Fix
---

The register branch now holds wire in the same share as the slices' branch.
From the clock pin's net a BUFx16f at the tree's root drives a wire west
along the strip to a BUFx12f, which drives it back to the register tree's
root. The buffer line stays as a fallback for what is still short at SS and
took no buffer here. The turn's distance was set from routed runs, since the
placement estimate of the clock wires (M5 values) overstates this line at
FF by about 200 ps and cannot weigh one length against another there.

Runs
----

Each run takes the top from the clock tree to the ECO stage on the same
placement, except where the constraints changed, and reads the arrivals and
flat timing (func, SS and FF) on the routed levels.

================  ============================  ==========  ==========  =========  =========
run               register branch               top less    top less    flat hold  flat setup
                                                slices, SS  slices, FF  FF         SS
================  ============================  ==========  ==========  =========  =========
top_route_4       four BUFx4                    -6.8 ps     -25.8 ps    -17.6 ps   +13.5 ps
top_line_200      wire line, 200 um             +65.9 ps    +48.9 ps    -40.1 ps   -64.0 ps
top_line_140      wire line, 140 um             +5.9 ps     -1.0 ps     +0.8 ps    +13.5 ps
top_line_sdc      140 um and one BUFx4 [1]      -4.2 ps     -11.0 ps    -21.3 ps   -2.3 ps
top_line_178      178 um [1]                    +11.4 ps    +11.0 ps    +2.8 ps    +13.5 ps
top_line_164      164 um [1]                    -15.0 ps    -11.3 ps    -20.0 ps   -8.2 ps
top_line_171      171 um [1]                    -18.8 ps    -14.5 ps    -16.5 ps   -76.5 ps
top_clock_line    wire line, 140 um             +5.9 ps     -1.0 ps     +0.8 ps    +13.5 ps
================  ============================  ==========  ==========  =========  =========

[1] With the crossing exceptions started at registers only (see
runs/top_exceptions.rst), which changed the top's placement and its register
tree from 413 to 387 ps below its root. That change was withdrawn.

The wire line tracks: in every run the offset moved by at most 7 ps from SS
to FF, against 19 ps with the buffer line. Its length does not set the delay
smoothly, though. Between 164 and 178 um the offset moved by 26 ps and not
in order of length, because the router put the line's two nets on different
layers (13.9 ohm/um on the 164 um run). The run top_clock_line repeats
top_line_140 exactly (same placement, same thread counts), so the release
layout keeps that result, and its own checks on the routed levels gave::

    flat-timing: PASS, worst setup slack 13.5 ps (func slow, TNS 0.0), worst hold slack 0.8 ps (func fast, TNS 0.0), 6 sessions
    clock-tree: PASS, insertion at most 598.0 ps (func slow, limit 650), skew at most 38.0 ps (func fast, limit 120)

The worst hold in flat timing is now 0.8 ps at ``pout_data[145]`` at FF,
with the top's register mean 1 ps ahead of the slices'. Skew over both
levels fell from 51.4 to 38.0 ps. The top's flow closed its ECO stage at
+24.9 ps setup (SS) and +11.1 ps hold (FF) on its own extraction.

Open
----

- The balance rests on the router's layer choice for the line's two nets. A
  change to the top's placement needs the turn's distance set again from
  routed runs. A post-route trim of the turn's place on the extracted top
  would hold it without that, and was not written.
- The hold margin at the ports in flat timing is under 1 ps.
