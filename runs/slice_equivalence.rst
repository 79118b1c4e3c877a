Slice equivalence
=================

``make equiv-slice`` proves the synthesized slice equal to its RTL. The
reference is the RTL as read, word by word, and the netlist is matched to it
with the synthesis stages as hints. Macros are compared at their pins.

The first job, on the RTL as it stood before commit 6e409c4, compared the
two from any power-up state, and treated an unknown value in the reference as
a value that the netlist must match. It ended with no answer after about 13
minutes: 602 registers found no partner and 65 points differed,
all behind reads that can pass the end of a vector in the bank scheduler
(``t``, ``parity`` and ``n_rd_address``, which synthesis warns of). The
simulator gives x there and the netlist any value.

The job now lets such an x of the reference take any value, and starts both
designs with two cycles of ``rst_n`` low, since the slice's reset is
synchronous. On commit c1ede4e the proof then passes, with the 256 clock gates
proved as enables:

========================  =========  ================  =========
job                       RTL        verdict           time
========================  =========  ================  =========
any power-up, exact x     <6e409c4   no answer         13 min
reset, x as don't care    <6e409c4   equivalent        15 s
reset, x as don't care    c1ede4e    equivalent        16 s
========================  =========  ================  =========

A pass under these settings says nothing about the reads past the end
themselves; the testbench and the RTL's own assertions cover those. The
scan flops that replace the plain ones after the floorplan are not part of
this proof, which compares the synthesized netlist.
