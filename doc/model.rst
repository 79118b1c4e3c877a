Reference model
===============

The reference model is a bit-exact Python model of one kirkby-pme job. It keeps
the memories of all eight slices word by word (sixteen spectrum banks and four
G banks a slice) and reaches them only through the bank map, the traversals and
the transpose order of *kirkby-pme specification*. A wrong address map
therefore shows in its results, not only a wrong formula. It needs Python 3
and NumPy, nothing else.

Organisation
------------

=========================  ===========================================================
file                       contents
=========================  ===========================================================
model/pme_model.py         coefficients, arithmetic, traversals, slice memories, the job
model/float_check.py       floating-point convolution, error bound, direct DFT check
model/bank_conflicts.py    cycle replay of every phase's accesses, conflict counts
model/gen_cases.py         the testbench cases in tests/cases and tests/cases_final
model/test_model.py        self-tests
=========================  ===========================================================

``pme_model.run(size, grid_a, grid_b, influence_words, lanes, block_scaling)``
takes the SIZE register value, both grids as integer arrays indexed
``[z, y, x]`` and the G words in load order. It returns the potential-out
beats of grid A and grid B, both exponents, the number of saturated results
of each operation and the shifts that the job used. ``block_scaling`` selects
the final revision and is off by default.

The engine runs the sequencer's command list: load, the forward x and y stages
with the grids alternating, both transposes, forward z, the three spectral
sub-passes, inverse z, both transposes, inverse y and x, and unload. Every
command takes its addresses from the traversal of its phase. Within a stage each
word is read once and written back to its own address, so the order of the
butterflies cannot change the result, and the model computes a whole stage at
once over all slices. One lane and two lanes give identical beats.

Where the text leaves a choice, the model reads it as follows:

- An unloaded point is the real part of its bin. The imaginary part is dropped.
- With one lane, the spectral traversal sets bank bit 2 from the top bit of the
  stream count, as the FFT stages do.
- The within-word x stage uses the stage traversal with ``e = 0``, one word a
  lane each cycle.
- The stream count of every command starts at 0. An FFT stage command that
  follows the other grid's stage in the same pass starts in the cycle after
  that command's last read. Any other command starts in the cycle after the
  previous command's last write.
- Sub-pass 2 writes only A, ``L`` cycles after the A read. The T read has no
  write.

Block scaling
-------------

With ``block_scaling`` the model runs the final revision of *kirkby-pme
specification*, Final revision. After each lane command it takes the scale
class of everything the command wrote, over all eight slices at once, which
is the OR of the slices' flags that the top forms. The next FFT stage of that
grid takes the class as its shift, except the first forward stage of each
grid, which shifts by one. Sub-pass 1 rounds T to the common scale in its
own product, at ``16 + dB``, sub-pass 2 rounds A by ``dA`` and rounds the
influence product at ``18 + shift``. The exponents follow the specification's
formula. A load command starts a job and clears the classes, the shift sums
and the alignment, so that one engine can run two jobs in a row. Without
``block_scaling`` every stage shifts by one, and the model gives the same
results as before the option existed.

The model counts saturated results after the first forward stage apart from
the others. The specification rules them out, so the case generator fails on
any of them.

The model does not time the flags. Their round trip through the top is
checked against the schedule in the specification, and the testbench of the
final revision covers it.

Floating-point check
--------------------

``float_check.py`` computes the same job in double precision: the FFT of both
grids divided by ``Nx Ny Nz``, the half-cell factor with the Nyquist bin at
``-N/2``, the G values decoded from their words, the average and the inverse
FFT. It maps G words to frequencies with its own code, not the model's. The
result is in units of the output LSB, and the model must agree with it within
a bound derived from the arithmetic.

We split the error of each value into a rounding part ``R``, bounded in the
maximum norm, and a coefficient part ``C``, bounded in the L2 norm over the
grid, and carry an upper bound ``v`` on the L2 norm of the exact data. With
``rho = sqrt(2)/2`` (a complex rounding error with parts in [0, 1/2] or
(-1/2, 1/2]):

- A coefficient of the quarter-wave table differs from the exact exponential by
  at most ``eta = 9.34e-6``. A stage uses ``eta_s = 0`` for ``h`` of 1 and 2,
  whose twiddles are 0 and 2^16 (their products are also exact),
  ``1.08e-6`` for ``h = 4`` and ``8.98e-6`` above.
- DIF stage: ``R' = (R + rho)(1 + eta_s) + rho``, ``C' = (1 + eta_s) C / sqrt(2) + eta_s v / sqrt(2)``
  and ``v' = v / sqrt(2)``. The exact stage is a unitary map scaled by
  ``1/sqrt(2)``, and the coefficient error reaches only the difference output.
- Sub-pass 1: ``R_T = (1 + eta) R_B + rho``, ``C_T = (1 + eta) C_B + eta v_B``.
- Sub-pass 2: ``R_U = Gmax ((R_A + R_T)/2 + rho) + rho``,
  ``C_U = Gmax (C_A + C_T)/2``, ``v_U = Gmax (v_A + v_B)/2``, with ``Gmax`` the
  largest G value. G itself is exact in both computations.
- Sub-pass 3: as sub-pass 1 on ``U``.
- DIT stage: ``R' = (R + (1 + eta_s) R + rho)/2 + rho`` and ``C'`` as in the
  DIF stage.

The output error is at most ``R + C``, because the maximum norm never exceeds
the L2 norm and a real part never exceeds the modulus. The bound holds only
without saturation, so the check also fails on any saturated result. Its
rounding part is 25 to 33 LSB for ``Gmax`` up to 1 and 39 to 51 LSB for
``Gmax`` near 2, from 16x16x16 to 32x32x32. Its coefficient part grows with
the input norms, about ``1e-6`` LSB per LSB of RMS input at ``Gmax = 1``.

``python3 model/float_check.py`` runs two random jobs at every size (points
uniform in +-2^29, G values spread over [0, 2)), and the case generator checks
every case but fullscale the same way before it writes it. No job saturated,
and the largest errors were as follows.

=================================  =============  ==================
inputs                             largest error  bound
=================================  =============  ==================
random, all eight sizes            4.4 LSB        457 to 764 LSB
generated cases except fullscale   3.8 LSB        195 to 1,169 LSB
=================================  =============  ==================

The observed errors are rounding noise. The bound is far above them because it
adds every rounding and coefficient error in the same direction,
but it is still a small fraction of the output (random outputs reach 15,000 to
100,000 LSB), so a wrong twiddle, phase, G placement or Nyquist rule fails
the check. The self-tests show this with the Nyquist bin taken as ``+N/2``,
which gives errors of about 43,000 LSB.

With block scaling the bound follows the shifts that the job used. A stage
with shift ``k`` carries ``2 R / 2^k`` where the base stage carries ``R``, adds
``rho`` for its own rounding only when ``k > 0``, and scales ``C`` and ``v``
by ``sqrt(2)/2^k`` instead of ``1/sqrt(2)``. The alignment divides ``R``,
``C`` and ``v`` of the aligned grid by ``2^d``. It adds ``rho`` for A when
``d > 0``, and nothing for T, whose product rounds once at ``16 + d``. The
influence product uses ``Gmax/2``. The model's output
times ``2^(E - S)`` is compared with the reference, and the bound is scaled by
the same factor. In the base ``E = S``, so both revisions are measured in the
same unit, the base's output LSB.

``float_check.py`` runs the random jobs and the DFT check in both revisions,
and the case generator checks every case of the final revision but fullrow,
fullscale included. No other job saturated in the final revision.

====================================  =============  ====================
inputs, final revision                largest error  bound
====================================  =============  ====================
random, all eight sizes               1.2 LSB        414 to 731 LSB
generated cases                       1.9 LSB        3.8 to 5,104 LSB
generated cases, realistic charges    0.14 LSB       167 to 329 LSB
====================================  =============  ====================

The rounding part of the bound falls from 39 to 51 LSB in the base to 6.6 to
7.8 LSB for the random jobs, because the words keep more bits. The coefficient
part is a relative error of the quarter-wave table, the same in both
revisions, and it now makes up nearly all of the bound. The self-tests show
that the check fails with the alignment applied to the wrong grid (errors of
362,572 LSB against a bound of 15,985) and with the exponent one too low
(49,279 LSB against 320).

Direct DFT check
~~~~~~~~~~~~~~~~

The same script stops the model after the forward z pass and reads every stored
bin through its own copy of the transposed layout (slice, region, row, word and
bin to ``z``, ``y``, ``x``, then bit reversal). It compares them with a direct
3D DFT computed from DFT matrices, on asymmetric grids (a ramp with a different
slope on each axis, noise and one large point). The bound is the forward part
of the one above. All eight sizes pass, and a transpose that rotates the
regions instead of exchanging them fails by a factor of about 18,000. With
block scaling the stored bins are scaled by ``2^(F - S)`` of their grid, and
all eight sizes pass as well.

Bank conflict replay
--------------------

``python3 model/bank_conflicts.py`` replays the accesses of one slice cycle by
cycle, as the traversals define them, and counts:

- two accesses to one bank in a cycle
- two reads on one pair's read bus, or two writes on its write bus
- two accesses to one G bank in a cycle
- two G reads or two G writes on the buses of one G bank pair (banks 0 and 3,
  banks 1 and 2)
- order faults: a word read before an earlier command's write to it, or written
  before its own read

Each size gets twelve whole-job replays (one and two lanes, write latency
``L`` of 10, 14, 18, 22, 26 and 30, each at another slice and transpose
latency) and 248 transpose replays (every transpose latency from 5 to 40 that
is not a multiple of 8, in every slice). A job replay covers the G load (two
G words a beat), the load and unload (four words a beat), every forward and
inverse FFT stage, both transposes and the spectral sub-passes with their G reads.

=========  =======  ====  ========  =========  ======  =====  =====
size       replays  bank  read bus  write bus  G bank  G bus  order
=========  =======  ====  ========  =========  ======  =====  =====
16x16x16   260      0     0         0          0       0      0
32x16x16   260      0     0         0          0       0      0
16x32x16   260      0     0         0          0       0      0
32x32x16   260      0     0         0          0       0      0
16x16x32   260      0     0         0          0       0      0
32x16x32   260      0     0         0          0       0      0
16x32x32   260      0     0         0          0       0      0
32x32x32   260      0     0         0          0       0      0
=========  =======  ====  ========  =========  ======  =====  =====

With ``--naive`` the replay uses bank = address mod 8 and takes the pairs of a
stage in ascending order, split between the lanes in halves. It then reports
92,336 bank conflicts at 16x16x16 and 905,448 at 32x32x32, with read and
write bus conflicts beside them. A write latency of 250 cycles, longer than a
16x16x16 stage, gives order faults.

Test cases
----------

``python3 model/gen_cases.py`` writes the testbench cases into tests/cases
from fixed seeds. The realistic charges are neutral sets of partial charges
(0.3 to 1 e) at random positions, spread with cubic B-splines at 2^31 LSB per
charge, grid B sampled half a cell further on every axis. G is a screened
Coulomb kernel with the B-spline correction, zero at ``k = 0``, encoded with
the largest shift that holds each value.

==========  ========  ===========================================================
case        size      contents
==========  ========  ===========================================================
w323216     32x32x16  realistic charges and G, the workload size
s161616     16x16x16  realistic charges and G
s161616b    16x16x16  other charges, same G words (a second job on one G load)
m321632     32x16x32  realistic charges, another G (a G reload)
m163216     16x32x16  realistic charges and G
fullscale   16x16x16  planes of 0x7FFFFFFF and 0x80000000 rows, G mantissas near 2^18 - 1 with shift 0
asym        16x16x32  ramps, noise and single points, G asymmetric in ``k``
==========  ========  ===========================================================

Each case saturates nowhere except fullscale, which saturates the DIF
difference, the phase product, the influence product and the DIT difference.
The full-scale grids alternate by plane rather than within a row, because
rows that alternate in x reached at most three of these operations.

Final revision cases
~~~~~~~~~~~~~~~~~~~~

``python3 model/gen_cases.py --final`` writes tests/cases_final in the same
format, from the base's seven inputs and five more, all run with block
scaling. Small, aligna and alignt use the G words of s161616 and charges
spread as above at 2^23 LSB per charge (small charges). Fullrow and split use
G mantissas near 2^18 - 1 with shift 0, as fullscale does.

==========  ========  ===================================  =========  =========
case        size      contents                             exponents  alignment
                                                           A, B       A, T
==========  ========  ===================================  =========  =========
w323216     32x32x16  as in tests/cases                    -4, -4     0, 0
s161616     16x16x16  as in tests/cases                    -3, -3     0, 1
s161616b    16x16x16  as in tests/cases                    -2, -2     1, 0
m321632     32x16x32  as in tests/cases                    -4, -4     0, 0
m163216     16x32x16  as in tests/cases                    -3, -3     0, 0
fullscale   16x16x16  as in tests/cases                    4, 4       0, 0
asym        16x16x32  as in tests/cases                    1, 1       0, 1
small       16x16x16  small charges in both grids          -10, -10   0, 0
aligna      16x16x16  small charges in A, full-scale B     3, 3       13, 0
alignt      16x16x16  full-scale A, small charges in B     3, 3       0, 13
fullrow     16x16x16  full-scale rows, halves opposite     4, 4       0, 1
split       16x16x16  one cosine wave, kx = 4, at 0.7 of     3, 2       0, 1
                      full scale, grid B half a cell on
==========  ========  ===================================  =========  =========

Only fullrow saturates, in the first forward stage, which takes the
difference of 0x7FFFFFFF and 0x80000000 in 1,024 butterflies of each grid, as
the base does. Its second forward stage shifts by two and nothing after the
first stage saturates. Fullscale, which saturates seven results in the base,
shifts by two in its second and third forward stages and passes the float
check. In the small case every stage after the first forward one shifts by
0, which gives the lowest exponent, ``2 - S``. The two alignment cases round
A in sub-pass 2 and T in sub-pass 1 by 13 bits. In split, sub-pass 1 writes
class 1, sub-pass 2 class 1 and sub-pass 3 class 0, so the first inverse stage
shifts A by one and B by none, and the grids end with different exponents. It
is the one case in which the first inverse stages shift at all, and in which
EXP_A and EXP_B differ.

The self-tests run in about 30 seconds, with ``python3 model/test_model.py``.
They include the float and DFT checks at every size in both revisions, the
whole conflict sweep, the checks seen to fail on the faults above, the class
thresholds, second jobs on one engine against fresh ones (fullscale then
small, small then fullscale, split then aligna), the shift sources of the
first inverse stages in split, no saturation after fullrow's first stage, the
lane operations at the extremes of each input class against the
specification's bound, and a regeneration of both case folders that must
match tests/cases and tests/cases_final byte for byte. ``make model`` runs
all 31.
