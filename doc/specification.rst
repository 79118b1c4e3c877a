kirkby-pme specification
========================

kirkby-pme is the reciprocal-space convolution engine of a molecular dynamics
accelerator. It takes two real charge grids from the charge-spreading tiles,
transforms both to reciprocal space, forms the interlaced average, multiplies
by the influence function G and returns two real potential grids. Grid A is the
plain grid and grid B the grid shifted by half a cell on all three axes. Each
axis has 16 or 32 points, set over APB.

The process is ASAP7. The core clock ``clk`` runs at 1.41 GHz (709 ps) at SS,
0.63 V, 100 C, and the APB clock ``pclk`` at 100 MHz, asynchronous to it. The
die holds one engine: eight identical slices (``pme_slice``) around a shared top
(``pme_top``).

This document is the design's own definition. Port-level behaviour, the
register map and the outcome of colliding requests are in the interface
document (*kirkby-pme interface*). Floorplan, clocking and budgets are in the
physical plan (*kirkby-pme physical plan*).

Notation
--------

- ``Nx``, ``Ny``, ``Nz``: points per axis, each 16 or 32. ``lx``, ``ly``,
  ``lz`` are their base-2 logarithms.
- ``P = Nz/8``: planes per slice (2 or 4), ``pz = lz - 3``.
- ``R = Ny/8``: y rows per region (2 or 4).
- ``mx = lx - 1``: bits of the word index within a row (a row has ``Nx/2``
  words of two bins).
- ``n = mx + ly + pz``: bits of a word address within one grid of one slice
  (8 to 11).
- ``sat(v)`` clamps to the signed 32-bit range [-2^31, 2^31 - 1].
- ``rnd(v, k)`` is ``(v + 2^(k-1)) >>> k`` (round half up, arithmetic shift),
  on a value wide enough to hold the sum exactly.

Data formats
------------

Points and bins
~~~~~~~~~~~~~~~

An input point is a 32-bit two's-complement number. A bin is complex, 32 bits
real and 32 bits imaginary. A 128-bit SRAM word holds the two bins of
neighbouring x positions ``2m`` and ``2m + 1``:

=========  ================
bits       field
=========  ================
31:0       bin 0, real
63:32      bin 0, imaginary
95:64      bin 1, real
127:96     bin 1, imaginary
=========  ================

A grid-in or potential-out beat holds eight points of one row, consecutive in
x, point ``i`` in bits ``32i+31:32i``. When loaded, the beat becomes four words
with zero imaginary parts.

Influence function
~~~~~~~~~~~~~~~~~~

A G value is 32 bits: an unsigned 18-bit mantissa in bits 17:0 and a right
shift in bits 22:18 (0 to 15; 16 to 31 are reserved and act as 15). Bits 31:23
are ignored. The value it stands for is ``mantissa * 2^-(17 + shift)``.

Coefficients
~~~~~~~~~~~~

Twiddles and phase factors are read from a quarter-wave table of 17 entries,
``Q[k] = round(65536 * cos(2 pi k / 64))`` for ``k = 0..16`` (``Q[0] = 65536``,
``Q[16] = 0``). An angle is a 6-bit index ``u`` in 1/64 turn. With
``q = u >> 4`` and ``r = u & 15``:

===  ==============  ==============
q    cos(u)          sin(u)
===  ==============  ==============
0    Q[r]            Q[16 - r]
1    -Q[16 - r]      Q[r]
2    -Q[r]           -Q[16 - r]
3    Q[16 - r]       -Q[r]
===  ==============  ==============

The coefficient for angle ``u`` is ``c(u) = cos(u) - i sin(u)``, that is
``exp(-2 pi i u / 64)``, and ``conj(c(u)) = cos(u) + i sin(u)``. Both parts fit
18-bit two's complement, with 16 fraction bits (one is 2^16).

Arithmetic
----------

Every operation of the engine is one of the following, applied to one bin. The
complex product of a 32-bit bin ``x`` and an 18-bit coefficient ``w`` is
formed exactly:

- real: ``x.re * w.re - x.im * w.im``
- imaginary: ``x.re * w.im + x.im * w.re``

and ``mul(x, w, k) = (sat(rnd(real, k)), sat(rnd(imag, k)))``.

==================  ==============================================================
operation           result
==================  ==============================================================
DIF butterfly       ``a' = sat(rnd(a + b, 1))``, ``d = sat(rnd(a - b, 1))``, ``b' = mul(d, w, 16)``
DIT butterfly       ``t = mul(b, w, 16)``, ``a' = sat(rnd(a + t, 1))``, ``b' = sat(rnd(a - t, 1))``
phase product       ``mul(x, w, 16)``
influence product   ``mul(d, (g, 0), 17 + shift)`` with ``d = sat(rnd(a - b, 1))`` and ``g`` the unsigned mantissa
==================  ==============================================================

The real and imaginary parts are rounded and saturated separately. Round to
nearest with saturation is needed because a full-scale row (``0x7FFFFFFF``
beside ``0x80000000``) rounds to 2^31 in ``a - b``, and because ``Q[8]`` at 45
degrees gives ``|w|`` just over one.

Transform
---------

A forward transform along one axis of length ``N`` is a radix-2
decimation-in-frequency FFT of ``log2 N`` stages, on data in natural order,
leaving the result in bit-reversed order. A stage with half-size ``h`` (``h``
from ``N/2`` down to 1) pairs positions ``i`` and ``i + h`` with
``i mod 2h < h`` and uses the DIF butterfly with
``w = c((i mod h) * 32 / h)``.

An inverse transform along one axis is a radix-2 decimation-in-time FFT on data
in bit-reversed order, leaving natural order. Its stages run with ``h`` from 1
up to ``N/2``, pair the same positions and use the DIT butterfly with
``w = conj(c((i mod h) * 32 / h))``.

Every stage divides by two, so the forward transform of a grid carries a factor
``2^-(lx + ly + lz)`` and the inverse transform is the normalized inverse DFT.
The frequency index stored at position ``i`` of an axis is
``k = bitrev(i)``, taken as signed: ``k >= N/2`` stands for ``k - N``, so the
Nyquist bin takes ``-N/2``.

The job runs the axes in the order x, y, z forward and z, y, x inverse. Each
stage of one grid is followed by the same stage of the other grid.

Spectral step
~~~~~~~~~~~~~

For each bin with signed indices ``kx``, ``ky``, ``kz`` the phase index is

``u = (kx * 32 / Nx + ky * 32 / Ny + kz * 32 / Nz) mod 64``

and the half-cell factor is ``p = c(u) = exp(-i pi (kx/Nx + ky/Ny + kz/Nz))``.
The step runs as three sub-passes over every bin, each one a single lane
operation:

=========  ============================  ================================
sub-pass   operation                     result
=========  ============================  ================================
1          phase product on B, ``-p``    ``B <- mul(B, -p, 16)`` (``T``)
2          influence product, A and T    ``A <- mul(sat(rnd(A - T, 1)), G, 17 + shift)`` (``U``)
3          phase product on A, conj(p)   ``B <- mul(A, conj(p), 16)``
=========  ============================  ================================

So ``U = G (A + p B) / 2`` is written to A and ``conj(p) U`` to B. The negated
factor ``-p`` has both parts negated, which is exact.

Exponent
~~~~~~~~

Each grid has a signed exponent: the common exponent after averaging, plus the
right shifts of that grid's inverse stages, minus the number of inverse
stages. The common exponent after averaging is the number of forward shifts.
A potential equals the output value times ``2^exponent``. In the base revision
every stage shifts by one, so both exponents equal ``lx + ly + lz`` (14 for
32x32x16). The final revision keeps the definition with its own shifts
(Final revision, Exponent).

Bank arbitration
~~~~~~~~~~~~~~~~

Every phase is free of bank conflicts by construction with one or two lanes,
as the traversals below show, so the slice has no grant loop and no lane ever
stalls. A bank crossbar assertion checks this in simulation. A third lane would
not fit the traversal and would need an arbiter.

Data placement
--------------

Each slice ``s`` (0 to 7) owns planes ``z = s P .. s P + P - 1`` for the xy
passes. A grid occupies ``2^n`` words in a slice, at word address

``a = (zl << (ly + mx)) | (y << mx) | m``

in the *load layout*, with ``zl`` the local plane, ``y`` the row and ``m`` the
word within the row. Region ``j`` (0 to 7) of a slice is the set of words whose
row lies in ``j R .. j R + R - 1``, that is ``y >> (ly - 3) = j``. The three
region bits lie at address bits ``mx + ly - 3`` to ``mx + ly - 1``.

Banks
~~~~~

Each grid has eight banks of 256 words. Word ``a`` is in bank ``b`` at row
``a >> 3``, where bit ``k`` of ``b`` is the XOR of every address bit ``a[i]``
with ``i mod 3 = k``. Bank ``b`` of grid A and bank ``b`` of grid B form pair
``b`` and share one write bus and one read bus, so in a cycle a pair takes at
most one read and at most one write, on different banks.

G has four banks of 256 words. G value ``g`` of spectrum word ``a``, bin ``e``
(0 or 1), lies in G bank ``{a[2], a[0]}``, row ``a >> 3``, field
``2 a[1] + e`` of the word (field ``f`` in bits ``32f+31:32f``). G banks 0 and
3 share one pin channel's buses, and so do G banks 1 and 2, because a G load
writes two banks that differ in bit 0 and the two lanes read two banks that
differ in bit 1.

Transposes
~~~~~~~~~~

A transpose moves each grid in eight rounds. In round ``r`` slice ``s`` sends
its region ``s ^ r`` to slice ``s ^ r`` and receives region ``s`` of that
slice, writing the ``k``-th word received into the address of the ``k``-th
word it sent in that round. After the forward transpose, region ``j`` of slice
``s`` holds plane group ``j`` (planes ``j P .. j P + P - 1``) of rows
``s R .. s R + R - 1``: the *transposed layout*. The word at address
``(zl, j, yo, m)`` then holds ``z = j P + zl``, ``y = s R + yo``. The exchange
is its own inverse, so the inverse transpose by the same rule restores the load
layout.

We use an exchange by XOR rather than a rotation, because the transposed layout
then keeps the z index in contiguous address bits and one rule serves both
directions. A rotation leaves a reflected layout, and the inverse must then
rotate the other way.

The ``k``-th word of round ``r``, with ``k`` counting from 0 within the round,
has the address built as follows. Its region bits are ``s ^ r``. The remaining
address bits from bit 3 upwards, skipping the region bits, take the bits of
``k >> 3`` in ascending order. Address bits 2 to 0 are then set so that bit
``i`` of ``k`` equals bit ``i`` of the bank of ``(address with region bits r)``.
The sender and the receiver build the same word order, because both use ``r``
and ``k`` alone. In every slice the bank of the ``k``-th word is
``k[2:0] ^ B(s)``, with ``B(s)`` the bank contribution of region bits ``s``.
The delay from reading the ``k``-th word to writing the ``k``-th word received
is the same in every slice and is not a multiple of 8, so a read and a write
never meet on one bank.

Schedule
--------

=============  =========================================================  ============
phase          work in each slice                                         cycles (32x32x16, 2 lanes)
=============  =========================================================  ============
load           4,096 beats in all, one beat a cycle, four words a beat    4,096
forward xy     2 grids x 2 planes x 5,120 butterflies on two lanes        10,240
transpose      2 grids x 1,024 words, one word a cycle                    2,048
forward z      2 grids x 4,096 butterflies                                4,096
spectral       3 sub-passes x 1,024 words, a word a lane every 2 cycles   3,072
inverse z      as forward z                                               4,096
transpose      as forward                                                 2,048
inverse xy     as forward xy                                              10,240
unload         4,096 beats                                                4,096
total                                                                     44,032
=============  =========================================================  ============

The specification's limit is 56,000 cycles from the first grid-in word to the
last potential-out word, which leaves about 12,000 cycles for phase changes and
pipeline drain. The design takes 490 of them: a pair at 32x32x16 with no stall
on either stream takes exactly 44,522 cycles (run slice_signoff). The testbench
holds its workload to that count, so that a change in how one stage follows on
from the last fails there even where the results stay right.

Lanes and their streams
~~~~~~~~~~~~~~~~~~~~~~~

A lane reads one word a cycle, writes one word a cycle and forms one complex
product a cycle. Every write goes to the address read exactly ``L`` cycles
before, with ``L mod 4 = 2``. A DIF or DIT stage whose pair lies in different
words reads the pair ``p`` and ``q`` in consecutive cycles, forms the
butterfly of bin 0 and then of bin 1, and writes ``p'`` (the two ``a'``) and
``q'`` (the two ``b'``). The last x stage forward and the first x stage inverse
pair the two bins of one word.

Stage traversal. A stage of an FFT pass flips address bit ``e`` between the
pair (within-word stages use ``e = 0`` and take each word alone). Let ``f`` and
``g`` be the two address bits among 0, 1 and 2 whose residues mod 3 are
``(e + 1) mod 3`` and ``(e + 2) mod 3``. Lane ``l`` at its stream cycle ``t``
reads the address in which

- every address bit other than ``e``, ``f``, ``g`` takes the bits of
  ``t >> 2`` in ascending order of position,
- ``e``, ``f`` and ``g`` are chosen so that bank bit ``e mod 3`` equals ``t[0]``,
  bank bit ``f mod 3`` equals ``t[1]`` and bank bit ``g mod 3`` equals ``l``.

A pair is therefore read at ``t[0] = 0`` and ``t[0] = 1`` with the same other
bits. At every cycle the two lanes read banks that differ in bit ``g mod 3``,
and the writes of that cycle, read ``L`` cycles earlier, differ from the reads
in bit ``f mod 3``. The four accesses always reach four different banks of one
grid, so no FFT stage has a bank conflict. With one lane, ``g`` takes the top
bit of the stream count instead of the lane number.

Spectral traversal. Each lane takes one word every two cycles. At stream cycle
``t`` lane ``l`` takes the word whose bits other than 1 and 2 take the bits of
``t >> 2`` in ascending order, with address bits 1 and 2 set so that bank bit 1
equals ``t[1]`` and bank bit 2 equals ``l``. Sub-passes 1 and 3 read at
``t[0] = 0`` and write ``L`` cycles later. Sub-pass 2 reads A at ``t[0] = 0``,
T (grid B, the same address) at ``t[0] = 1``, and the G word at
``t[1:0] = 0``, which covers this word and the next one of the lane. The writes
differ from the reads in bank bit 1, and the lanes in bank bit 2.

Load and unload
~~~~~~~~~~~~~~~

Grid-in beats arrive in the order x fastest, then y, then z, grid A before
grid B. Beat ``i`` of a grid holds row ``y``, plane ``z`` and words
``m = 4w .. 4w + 3`` of that row. It goes to slice ``z / P`` and is written at
four addresses that differ in bits 0 and 1, which lie in four different banks.
Potential-out beats leave in the same order, grid A first. They leave at up to
one a cycle. An unload beat reads
four banks in one cycle.

The influence function arrives on grid-in after the load command, as
``Nx Ny Nz / 8`` beats: slice 0's share first, then slice 1's and so on. A
slice's share is its G values in order of G stream index

``((a >> 3) << 4) | (a[2] << 3) | (a[0] << 2) | (a[1] << 1) | e``

for spectrum word ``a`` of the transposed layout and bin ``e``, so a beat fills
two G words, which lie in different G banks.

Phase changes
~~~~~~~~~~~~~

A slice starts a command at once when it follows an FFT stage command of the
other grid in the same pass. Before any other command it waits until every
write of the previous one has been made. All slices receive the same commands
in the same cycle and their timing depends on no data, so they stay in
lockstep, which the crossbar relies on.

Slice
-----

================  ====================  =========================================================
unit              module                job
================  ====================  =========================================================
bank scheduler    ``pme_bank_sched``    command decode, address generation for every phase, the bank map, the write-address delay line, load, unload and transpose ports
butterfly lanes   ``pme_lane`` (LANES)  DIF and DIT butterflies, phase and influence products, round and saturate
multiplier        ``pme_cmul``          pipelined 32x18 complex multiplier, coefficient signed or unsigned
phase generator   ``pme_phase_gen``     signed frequency indices of each bin from its address, phase index ``u``
spectral step     ``pme_spectral``      sub-pass sequencing, coefficient selection, G field selection
bank crossbar     ``pme_bank_xbar``     registered paths between lanes, ports and the 20 SRAM wrappers, the pair buses
quarter-wave ROM  ``pme_quarter_wave``  the 17-entry table and its quadrant logic
================  ====================  =========================================================

``LANES`` is the sizing parameter, 2 as planned. The traversals above serve one
or two lanes. At 2 the die holds about 362,000 synthesized cells and 160 SRAMs,
against the plan's estimate of about 300,000 cells. One lane would come nearer
the estimate (about 252,000) but needs 75,776 cycles for the 32x32x16 pair,
over the 56,000 that this specification sets, so the planned size is
corrected to the built one. Wrappers: ``pme_sram_256x128`` (the macro), ``pme_clock_gate``
(ICG with a test enable), ``pme_sync`` (two-flop synchronizer).

Top
---

===================  ====================  =======================================================
unit                 module                job
===================  ====================  =======================================================
transpose crossbar   ``pme_xbar``          eight 128-bit ports, exchange by XOR, round from its own word count, 4 cycles from slice output register to slice input register
sequencer            ``pme_seq``           job state machine, commands to all slices in lockstep, slice clock enables, cycle counter, exponents, status
APB3 register file   ``pme_apb_regs``      pclk domain registers and both crossings
grid-in path         ``pme_gin``           input register at the west edge, beat count, a registered chain along the strip with a valid per slice
potential-out path   ``pme_pout``          equal-latency merge chain from the slices, output FIFO with a credit to the slices
resets               ``pme_reset_sync``    one synchronizer per reset, reset pipeline to the slices
===================  ====================  =======================================================

Slice commands
~~~~~~~~~~~~~~

``seq_cmd[15:0]`` is qualified by ``seq_cmd_valid`` (one bit for each slice).
A slice pulses ``seq_done`` for one cycle when it has issued every read of the
command (load and G load: received every beat of its share).

=======  =========================================================
bits     field
=======  =========================================================
3:0      op: 1 load (both grids), 2 G load, 3 FFT stage, 4 transpose, 5 spectral 1, 6 spectral 2, 7 spectral 3, 8 unload; 0 is no operation
4        grid (0 A, 1 B)
5        inverse
7:6      axis (0 x, 1 y, 2 z)
10:8     stage, as ``log2 h``
13:11    size: bit 11 ``Nx = 32``, bit 12 ``Ny = 32``, bit 13 ``Nz = 32``
15:14    stage shift, read only in the final revision (Final revision, Flag path)
=======  =========================================================

Job
~~~

1. With the engine enabled and G loaded, ``gin_ready`` is high. The first
   accepted beat starts the job and the cycle count.
2. Load: both grids, ``Nx Ny Nz / 4`` beats in all.
3. Forward x, then y stages, each grid in turn; transpose A, then B; forward z.
4. Spectral sub-passes 1, 2, 3.
5. Inverse z, transpose A and B, inverse y, inverse x.
6. Unload: grid A from slices 0 to 7, then grid B.
7. The job ends when the last potential-out beat is accepted. The cycle count,
   exponents and status cross to the register file.

The cycle count runs from the cycle in which the first grid-in word is accepted
to the cycle in which the last potential-out word is accepted, both included.
The testbench prints it as ``FIGURE pair_cycles N``.

Clocks, resets and modes
------------------------

- ``clk``: 709 ps. ``pclk``: 10 ns, asynchronous to ``clk``.
- Modes ``func`` (``scan_en = 0``, ``scan_mode = 0``) and ``shift``
  (``scan_en = 1``, ``scan_mode = 1``, both clocks at 10 ns).
- Every flop has a synchronous reset or none. ``rst_n`` and ``presetn`` are
  asserted low, asynchronous at the pin, and each passes a synchronizer into its
  own domain. A reset clears only its own domain.
- The domain's synchronized reset is ORed into the enable of every functional
  clock gate, because a synchronous reset acts only on a clock edge.
- Clock gates: one at each slice's clock entry, enabled by the sequencer
  during a job or a G load; below it one per lane and one for the spectral
  unit; gates that synthesis infers on register enables. SRAM chip enables are
  low when a bank is not accessed. In the top, the crossbar and the output chain
  are gated outside their phases. Every gate takes ``scan_en`` on its test
  enable.
- Full scan, with chains per clock domain and no lockup latches. The scan ports
  stand in the RTL at both levels, outputs tied low until stitching.

Slice ports
-----------

Every slice output is driven by a register. Every data and control input is
registered at the slice edge. The exceptions are ``clk``, ``slice_id`` (tied),
the scan ports, and ``rst_n``, which arrives synchronous and registered from
the top's reset pipeline. The ``seq_clk_en`` register runs on the clock ahead
of the entry gate, so that the gate can reopen. The grid-in chain in the top
delays a beat by more than the enable's path to the entry gate, so the first
beat of a job finds the slice clock running.

=================  =====  =====  ===============================================================
port               dir    width  description
=================  =====  =====  ===============================================================
clk                in     1      core clock
rst_n              in     1      synchronous reset, asserted low
slice_id           in     3      slice number, tied at the top
gin_data           in     256    grid-in beat, a shared bus along the strip
gin_valid          in     1      the beat on ``gin_data`` is this slice's
pout_data          out    256    potential-out beat
pout_valid         out    1      potential-out beat valid
pout_ready         in     1      credit: the slice may start an unload beat in a cycle in which this is high
xb_out_data        out    128    transpose word sent
xb_out_valid       out    1      transpose word valid
xb_in_data         in     128    transpose word received
xb_in_valid        in     1      transpose word received valid
seq_cmd_valid      in     1      command valid
seq_cmd            in     16     command
seq_done           out    1      one-cycle pulse when a command's reads are issued
seq_clk_en         in     1      enable of the clock gate at the slice's clock entry
scale_flag         out    2      class of the last lane command in the final revision (Final revision, Flag path), 0 in the base
scan_en            in     1      scan shift enable
scan_mode          in     1      scan mode
scan_in            in     2      scan chain inputs
scan_out           out    2      scan chain outputs, 0 until stitching
=================  =====  =====  ===============================================================

The crossbar takes exactly 4 cycles from a slice's ``xb_out_data`` register to
the receiving slice's ``xb_in_data`` register, with three registers in the top.
The potential-out merge chain has the same latency from every slice, so beats
keep their order when one slice follows another. The top raises ``pout_ready``
only while its FIFO has room for every beat that can still be in flight.

Final revision
--------------

The final revision adds block scaling. Each FFT stage of a grid shifts right by
0, 1 or 2 bits, chosen from the size of that grid's previous results in all
eight slices, instead of the base revision's fixed one bit. The averaging step
aligns the two grids, and each grid reports its own exponent. Everything that
this section does not change is as in the base revision: data formats, orders,
traversals, the bank map, the schedule, the ports and the register map. No
slice or top pin is added, moved or renamed. The final revision uses the two
reserved items of the base: the ``scale_flag`` outputs of each slice and the
shift field ``seq_cmd[15:14]``.

We write ``S = lx + ly + lz`` (12 to 15) for the number of stages of one
transform, ``F_A`` and ``F_B`` for the sums of the forward stage shifts of
each grid, and ``K_A`` and ``K_B`` for the sums of their inverse stage shifts.

Scale class
~~~~~~~~~~~

Every valid result that a lane writes back is classified by its four 32-bit parts
(real and imaginary of both bins). A part ``v`` reaches bit 30 when
``v[30] != v[31]``, that is ``v >= 2^30`` or ``v < -2^30``. It reaches bit 29
when ``v[29] != v[31]`` or it reaches bit 30, that is ``v >= 2^29`` or
``v < -2^29``. The class of a set of results is

- 2 if any part reaches bit 30,
- 1 if any part reaches bit 29 and none reaches bit 30,
- 0 otherwise.

The class of a lane command is the class of all its results in all eight
slices. Lane commands are the FFT stages and the three spectral sub-passes. A
lane command's class belongs to the grid that it writes: the stage's grid, B
for sub-passes 1 and 3, and A for sub-pass 2.

Stage shift
~~~~~~~~~~~

=============================================  ==================================================
FFT stage command                              shift ``k``
=============================================  ==================================================
first forward stage of a grid (x, h = Nx/2)    1
any other stage of grid ``g``                  class of the last lane command of ``g`` before it
=============================================  ==================================================

The first forward stage has no earlier results to classify, so it keeps the
base's shift. The last lane command before a stage is the previous stage of
the same grid (a transpose between them keeps the class), or for the first
inverse stage sub-pass 2 (grid A) and sub-pass 3 (grid B). The class of the
last forward stage is not used, because the spectral step takes no class.

The butterflies take ``k`` in place of the base's 1, with ``rnd(v, 0) = v``:

==============  =================================================================================
operation       result
==============  =================================================================================
DIF butterfly   ``a' = sat(rnd(a + b, k))``, ``d = sat(rnd(a - b, k))``, ``b' = mul(d, w, 16)``
DIT butterfly   ``t = mul(b, w, 16)``, ``a' = sat(rnd(a + t, k))``, ``b' = sat(rnd(a - t, k))``
==============  =================================================================================

The rule keeps every result after the first forward stage below
``sqrt(2) 2^30 (1 + 1e-5) + 1`` in modulus, which is under 2^31, so no result
after the first forward stage saturates. The argument runs on the modulus,
because the parts of a twiddled value can exceed those of its input by a
factor of ``sqrt(2)``. A coefficient has a modulus of at most
``1 + 3.8e-6``, and each rounding adds at most ``sqrt(2)/2``.

- A stage with inputs of class ``c`` below 2 shifts by ``c``. Its inputs have
  parts within ``2^(29 + c)``, so a sum or difference shifted by ``c`` has
  parts within 2^30, and the twiddle adds only the coefficient's factor. In
  the DIT butterfly ``a + t`` and ``a - t`` shifted by ``c`` stay within
  ``sqrt(2) 2^30 (1 + 2e-6) + 2``, although one of their parts can then pass
  2^30 (class 2).
- A stage with inputs of class 2 shifts by 2. Its inputs are within the bound,
  or within ``2^31 (1 + 4e-6)`` where they come from the first forward stage,
  so its results are within half of that.
- Sub-passes 1 and 3 grow by at most the coefficient's factor, and sub-pass 2
  halves a sum of two values and multiplies by at most ``1 - 2^-18``. Sub-pass
  1 gives the largest results of the job after the first forward stage, within
  ``sqrt(2) 2^30 (1 + 7.5e-6) + 2``.

The first forward stage takes real inputs and saturates only where the base
does, in the difference of ``2^31 - 1`` and ``-2^31``. No other saturation of
the final revision ever acts, so a testbench may treat any other saturated
result as a fault, and the DIT butterfly needs no saturation logic.

Averaging step
~~~~~~~~~~~~~~

Sub-passes 1 and 2 bring the grid with fewer forward shifts to the scale of
the other, and the influence product shifts one bit more. Sub-pass 3 is as in
the base.

=========  ===============================================================
sub-pass   operation
=========  ===============================================================
1          ``T = mul(B, -p, 16 + dB)``
2          ``a = rnd(A, dA)``, each part on its own, then ``U = mul(sat(rnd(a - T, 1)), G, 18 + shift)``
=========  ===============================================================

with ``dA = max(F_B - F_A, 0)`` and ``dB = max(F_A - F_B, 0)``, so at most one
of them is nonzero. The alignment ``|F_A - F_B|`` is at most ``2S - 2`` (28).
T takes its alignment as a later rounding point of the product that sub-pass
1 forms anyway, so it is rounded once, and nothing is added on the lane's
input, where bin 0 of T goes straight into the butterfly's operand register.
A is rounded as it leaves the lane's stage-1 register, a path with time to
spare. The extra bit of the influence product is needed because block scaling
leaves the spectrum near full scale and G reaches 2, so ``G (A + p B) / 2``
would otherwise saturate.

The sequencer has both sums when sub-pass 1 issues, and sends the alignment
in the command fields that spectral commands leave unused. The slices keep
no count of their own.

=============  ==========================================  ====================================
command        ``seq_cmd[10:6]``                           ``seq_cmd[15:14]``
=============  ==========================================  ====================================
FFT stage      axis and stage, as in the base              shift ``k`` (0, 1 or 2)
sub-pass 1     ``dB`` (0 to 28)                            0
sub-pass 2     ``dA`` (0 to 28)                            0
others         as in the base                              0
=============  ==========================================  ====================================

Exponent
~~~~~~~~

The common exponent after averaging is ``max(F_A, F_B) + 1``, and the exponent
of grid ``g`` is

``E_g = max(F_A, F_B) + 1 + K_g - S``

so that a potential equals the output value times ``2^E_g``. The sums range
over ``1 <= F_g <= 2S - 1`` and ``0 <= K_g <= 2S``, so ``E_g`` lies in
``2 - S`` to ``3S``: -10 to 36 at 16x16x16 and -13 to 45 at 32x32x32. A job
of zero grids gives the lowest value. For the realistic charges of the
testbench cases the exponents are -4 to -2, against 12 to 14 in the base, so
the output words carry 14 to 18 more bits of each potential.

The sequencer counts ``F_A``, ``F_B``, ``K_A`` and ``K_B`` from the shifts
it sends and forms both exponents when the job ends. They reach the register
file in the status word that also carries the job's cycle count, each as a
7-bit two's complement field, which the register file sign-extends. EXP_A
(0x010) and EXP_B (0x014) read them as 32-bit two's complement from then
until the next job ends, so a read during a job returns the previous job's
exponents. Their reset value is 0, and a core reset returns them to 0 as it
does CYCLES and JOBS (*kirkby-pme interface*, Final revision).

Flag path
~~~~~~~~~

``scale_flag[1:0]`` of a slice carries the class of its most recent lane
command, on both pins together, as a thermometer code: bit 0 is set when a
result reached bit 29, bit 1 when one reached bit 30. The slice drives 00,
01 and 11, never 10. One class serves both grids, because the grids' lane
commands follow one another and never finish in the same cycle, and three
shifts need two bits. The top ORs the eight slices bit by bit, so the code of
the OR is the class of the command over the whole grid, and the shift is
``{scale_flag_or[1], scale_flag_or[0] & !scale_flag_or[1]}``: 2, 1 or 0.

The sequencer puts the shift of each FFT stage command into ``seq_cmd[15:14]``
(0, 1 or 2). A slice takes the value 3, which is never sent, as 2.

The class is taken from each lane's result register, beside the write path,
so the write data path gains no logic. Flags are cleared in these places:

- Each lane command's class starts empty in every slice.
- A slice clears ``scale_flag`` on reset and when it accepts a load command.
- The top clears its flag registers on reset. The sequencer clears both
  grids' classes and the four shift sums on reset and when a job starts.

The top's flag registers follow the slices in every cycle, so from a job's
start until the slices take the load command they still show the last class
of the previous job. That does no harm, because the sequencer takes a class
only at a fixed cycle after a lane command (Flag timing), and the first
forward stage takes none. What must be cleared at a job's start are the shift
sums. A core reset in mid-job leaves nothing of the abandoned job, and the
first forward stage of the next job shifts by one whatever the flags show.

Flag timing
~~~~~~~~~~~

Let ``D`` be the cycle in which a lane command's ``seq_done`` is high at the
slices, which run in lockstep, and ``W`` the number of cycles in which the command issues reads: the
words of one grid in a slice over the two lanes for an FFT stage (128 at
16x16x16, 512 at 32x32x16, 1,024 at 32x32x32), and twice that for a spectral
sub-pass. An issue cycle is the cycle in which the sequencer loads
``seq_cmd``, which the slices see one cycle later. With the base's write
latency ``L = 14``:

=================================================================  ============================
event                                                              cycle
=================================================================  ============================
``seq_done`` of stage n of grid A high at the slice                ``D``
last read of A's stage n at the banks                              ``D``
the sequencer sees ``seq_done``                                    ``D + 1``
issue cycle of stage n of grid B                                   ``D + 2``
last result of A's stage n at the write port                       ``D + L`` (``D + 14``)
``scale_flag`` shows A's class                                     ``D + L + 4`` (``D + 18``)
the top's flag registers hold it                                   ``D + 19``
the sequencer stores it as A's class, at the end of the cycle      ``D + 19``
``seq_done`` of B's stage n                                        ``D + W + 5``
issue cycle of stage n + 1 of A, with the shift from A's class     ``D + W + 7``
``scale_flag`` shows B's class                                     ``D + W + 23``
=================================================================  ============================

A slice holds each class on ``scale_flag`` from ``D + L + 4`` until its next
lane command's class replaces it. Transposes, G loads and unloads leave it
unchanged, and a load command clears it. The top's registered copy is
therefore steady from ``D + 19`` to ``D + W + 23``, and the sequencer takes
it at ``D + 19``, ``L + 4`` cycles after its own ``seq_done`` register shows
the pulse.

A's class is ready ``W - 13`` cycles before A's next stage issues: 115 cycles
at 16x16x16, 499 at 32x32x16 and 1,011 at 32x32x32. The same holds for B,
whose next stage follows A's, and for the first inverse stages: sub-pass 2
(A's class) is followed by sub-pass 3 before A's first inverse stage, and
A's first inverse stage runs between sub-pass 3 (B's class) and B's. No
command waits for a class, so the final revision keeps the base's command
timing. With ``L`` unchanged a 32x32x16 pair takes the base's cycle count. A
patch that lengthens ``L`` moves the flag events by the same amount, and the
class is still ready in time while ``W >= L - 1``. Because ``L mod 4 = 2``,
``L`` grows in steps of 4, and each step adds 28 cycles to a pair, 4 at each
of the seven commands that wait for the previous one's writes (44,550 cycles
at ``L = 18``).

The class logic must run on the slice's clock, not on a lane's gated clock.
After the last lane command before a transpose the lane gate passes its last
edge at the end of cycle ``D + L + 1``, before the class is due on
``scale_flag``, and a class held up there would leave grid B's next stage
with grid A's class.
