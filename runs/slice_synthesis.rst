Slice synthesis
===============

The slice is synthesized flat at SS (0.63 V, 100 C) against the 709 ps clock of
``constraints/pme_slice.sdc`` in function mode, with LVT, RVT and SLVT cells and
the SRAM's typical view. Every register keeps its RTL name, and flops are mapped
to the plain flops that have a scan twin. The runs below are ``make
synth-slice``; the count by unit is ``make count-slice``.

Cell count
----------

On the RTL of commit c1ede4e the netlist has 42,314 cells, 11,869 of them
flops, and 256 clock gates: the four that the RTL instantiates (slice entry,
spectral unit and one per lane) and 252 that synthesis put on register
enables. The cells take 6,808 um2 as synthesized and the twenty macros
27,519 um2. The synthesis estimate meets the 709 ps clock with no slack to
spare. The limit is 1.5 times the planned 68,000 cells, so the count stands
at 41% of what sign-off allows. It is 24% over the plan's estimate of 34,000.

A synthesis that keeps the units apart gives this count (44,054 cells in
all, since logic is not shared across the kept borders):

=====================================  ======  ==========
unit                                   cells   area (um2)
=====================================  ======  ==========
bank crossbar and pin channels         17,923  3,075
complex multipliers (two)              13,858  1,960
lanes without their multipliers         7,703  1,151
bank scheduler                          2,558  390
slice ports, clock gates and glue         883  152
spectral step                             512  96
quarter-wave tables (two)                 414  42
phase generators (two)                    203  32
=====================================  ======  ==========

The crossbar's area is that of its cells; its macros are not counted. Each
lane with its multiplier and table is about 10,900 cells, a quarter of the
slice, close to the plan's third.

Clock gates
-----------

On the first full RTL (before commit 6e409c4), gates on every enable of
8 bits or more gave 1,213 gates. We raised the threshold, since each gate
becomes a branch that the clock tree must balance within the 120 ps skew:

===========  =====  ===========  ======
least bits   gates  gated bits   cells
===========  =====  ===========  ======
8            1,213  9,631        46,214
32             302  9,605        45,313
64             154  9,568        44,957
===========  =====  ===========  ======

At 32 bits the gates cover all but 26 of the bits for a quarter of the gates,
so the flow takes 32.

Threshold mix
-------------

With the library's default price on leakage, synthesis of commit c1ede4e put
11.8% of the cells in SLVT. Pricing the leakiest twin at 0.3 of its area
brought that to 2.0% (835 cells), with the clock still met by the estimate
and 33 more cells. SLVT flops and clock gates are barred. After placement
and setup repair, SLVT stands at 7.4% of the 46,370 placed cells, against
the specification's 32%.
