Mutants in CI
=============

These runs time the sign-off mutants check of both levels on cores apart from
the layout runs, to decide how ``make ci`` runs it. The RTL is that of commit
f3279e9 and the bench that of commit 9336340. Each run is
``signoff run ... --only mutants`` into its own folder
(``build/signoff/pme_top.mutants``, ``build/signoff/pme_slice.mutants``),
while other jobs used cores 0 to 11 throughout.

Runs
----

============  ============================================  ===============================  ===============================
run           cores and threads                             top                              slice
============  ============================================  ===============================  ===============================
mutants_ci_1  12 to 14, both levels at once, ``-j 3`` each  ended from outside at 35.5 min   1,015 s, 26 of 30, 18 of 20
mutants_ci_2  12 to 14, top then slice, ``-j 3``            ended from outside at 30.3 min   not reached
mutants_ci_3  12 to 14, top then slice, ``-j 3``            2,783 s, 26 of 30, 14 of 20      495 s, 27 of 30, 18 of 20
mutants_ci_4  13 and 14, slice alone, ``-j 2``                                               707 s, 27 of 30, 18 of 20
mutants_ci_5  12 to 14, top alone, ``-j 3``                 1,693 s, 26 of 30, 14 of 20
============  ============================================  ===============================  ===============================

The times are the check's own. Wall and CPU time of the whole command, from
``/usr/bin/time``, were 11:51 and 1,326 s for mutants_ci_4, and 28:16 and
4,758 s for mutants_ci_5. Runs mutants_ci_1 and mutants_ci_2 were ended by a
termination signal from outside the check (``make: *** [Makefile:45:
mutants] Terminated``), and later runs were started detached from the shell.
In mutants_ci_3 other jobs pinned to cores 12 to 14 shared them for most of
the top's run, so its 46.4 minutes are slow.

Levels side by side
-------------------

In mutants_ci_1 the slice's draw fell from 27 to 26 of 30, on the bar::

    86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)

Mutant 24 (address bit 0 of an FFT read not set when ``e`` is 0) is set aside
by the check's own rule after a property proof limited to 19 CPU seconds. On
a quiet core the proof closes at 16.2 s (slice_signoff_2, mutants_ci_3) and
17.4 s (mutants_ci_4). Beside the top's draw on the same three cores it was
stopped at 8.9 s of its own clock, and the mutant stayed a survivor::

    12 : 0 11 11 23 27 36 51 48 74 321 246 336 949    18   741      8.87 sec

Running the levels one after the other (mutants_ci_3) set it aside again. A
doubled ``patience`` in the slice's configuration (commit ed51ae8) left the
proof limits at 19 and 20 CPU seconds, so it was taken back (commit acc57ae).

Decision
--------

Each level gets cores of its own: the top's draw on 8 to 12 with five
threads, the slice's on 13 and 14 with two, side by side, from the start of
CI. Lint, the model's checks, the bench and the flow keep to cores 0 to 7,
where the flow lays out the slice first and then the top, so the top's layout
moves from 8-11 to 0-3 in CI and the routed netlists' proofs from 12-14 to
4-6.

=========================  ==================  ============================================
part                       cores               time
=========================  ==================  ============================================
slice mutants              13, 14              11.8 min (mutants_ci_4)
top mutants                8 to 12             about 20 min, estimate: 5 min mostly on one
                                               thread, then about 74 CPU min over five cores
                                               (mutants_ci_5)
lint, model, bench, flow   0 to 7              13 to 21 min before the mutants joined
=========================  ==================  ============================================

CI should then take about 21 minutes, within the specification's aim of 30.
Not run: ``make ci`` itself, and the top's draw on five cores, since layout
runs held cores 8 to 11. The first CI run gives both, with each level's
check time in its output.

The top's control draw on its bar
---------------------------------

A fresh clone of commit ce9c3f7 ran ``.ci/run`` under ``env -i`` with only
``PATH`` kept and an empty HOME. Layout stopped at once, since synthesis
read the kit from an unset ``FLOW_HOME`` (``cannot read
/platforms/asap7/lib/...``), so the mutants ran on otherwise idle cores. The
slice's draw passed; the top's failed::

    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Mutant 105 (``new_op <= OP_UNLOAD`` stuck at 1 in a slice's command accept)
stayed a survivor there, where a second clone of the same commit, run with
the machine's environment and an empty HOME, proved it equivalent and drew
mutant 110 in its place (caught), passing at 70 % (14 of 20). Why the proof
did not close without the environment was not looked into. The top's
control draw thus stands on its bar by one mutant and one proof; the bench is
locked for the speed grade's job, so no test was added for it.

The proof's CPU limit
---------------------

CI then failed on commit 0eef9b6 (3,825 s) in the same way: the top's control
draw at 13 of 20, mutant 105 a survivor, every other verdict as before. The
runs below took the cause apart on this machine. Each ran from a fresh clone
of 0eef9b6 with an empty HOME.

=====================  ===========================================  ==========================================================
run                    what ran                                     result
=====================  ===========================================  ==========================================================
top_mutants_p3         ``--only mutants`` on pme_top, cores 0 to    FAIL, control 13 of 20: the proof of 105 stopped, its log
                       4, ``-j 5``, ``patience = 3``, beside        empty
                       top_mutants_p6
top_mutants_p6         the same on cores 5 to 9 with ``patience =   PASS, control 14 of 20: 105 proved equivalent (PDR 63.6 s),
                       6`` in a scratch copy of the configuration   110 drawn in its place and caught
=====================  ===========================================  ==========================================================

Both runs gave the proof the same limits, ``prlimit --cpu=20`` for the first
attempt and ``--cpu=116`` for the sequential one, so ``patience`` does not
reach them, and the two verdicts differ by the host alone. The sequential
proof's own command, run by hand on the model that top_mutants_p3 wrote for
mutant 105, proved it every time, in these user CPU times:

=============================================  ===============================
conditions                                     CPU time (s)
=============================================  ===============================
one core, other runs beside it                 97.1
one core, the machine otherwise idle           125.8, 90.1, 93.0
three at once (see below)                      111.5, 110.4, 115.1
fifteen at once, one on each core              132.5 to 137.0
=============================================  ===============================

The three at once ran under ``env -i`` with ``PATH`` and ``TMPDIR`` alone,
the same with ``TERM=dumb``, and in the machine's environment. The environment
is therefore not what stopped the proof under ``env -i`` in the probe above;
the CPU limit is. The time moves by a third between idle runs
of the same command, and by a half more with every core busy, as in CI. When
the draws were first timed the same proof took 35 to 42 s (*kirkby-pme
verification*, Mutants in CI), and ``.ci/run`` took 1,866 s here at 403c4bc
against 3,741 s here at ce9c3f7 and 3,825 s in CI at 0eef9b6, so this machine
now runs at about half its earlier speed or less.

The other six survivors of the draw were run again against the check's own
mutated bench with seeds and clock ratios that the bench's runs do not use:
``stalls`` with seeds 3 to 7, ``reset_sweep``, ``reset_core`` and
``reset_both`` with Verilator seeds 21 to 23, ``two_jobs`` at a 7.1 ns
``pclk`` and ``sizes``, 96 runs in all. Every run passed, as the reasons in
*kirkby-pme verification* (Survivors) say they must, so no other seed lifts
the draw off its bar.

Decision: ``pme_top:mutants:control`` stays open in ``signoff/pending`` as a
``tool:`` row, since the check's fixed limit, not the bench or the design,
decides the draw. ``make seq-ops`` stands in: a proof that the sequencer
issues only operations 1 to 8, which is why mutant 105 changes no output
(*kirkby-pme verification*, The top's control draw and the proof's CPU limit).
It was seen to fail on a sequencer that issues operation 9. The bench, the
design and the draw are unchanged.

With the row in place, ``.ci/run`` from a fresh clone of da033cc with an empty
HOME and nothing else running passed in 4,096 s. The top's control draw came
out at 13 of 20 again, shown as open under the row, with the draw over all
modules at 26 of 30; the slice's draws passed at 26 of 30 and 18 of 20, with
slice mutant 24 a survivor where its proof ran out, as before. ``make seq-ops``
passed and refused the sequencer that issues operation 9.

The two other tops draw from the same kind of RTL, and were run the same way
from a fresh clone of 1b3428c, side by side on cores 0 to 4 and 5 to 9:

=====================  =====================================================================
run                    result
=====================  =====================================================================
top_1500_mutants_q     PASS, 26 of 30 and 14 of 20: mutant 105 proved equivalent, its
                       search taking 70.5 s under the same 116 s limit as the base's
final_top_mutants_q    PASS, 26 of 30 and 14 of 20: mutant 105 proved equivalent, its search
                       taking 31.7 s under a 125 s limit
=====================  =====================================================================

The speed grade's draw is the base's (same RTL files and bench) and its proof
is as close to the limit, so ``pme_top_1500:mutants:control`` is listed as a
``tool:`` row too, with the same stand-in. The final revision's is not listed.

A second ``.ci/run`` the same way at 26cac40, with both rows, passed in 3,435
s. This time the proof of mutant 105 closed: the top's control draw passed at
14 of 20, and the check noted that nothing failed under the row. Both
outcomes of the row have thus been seen in CI's own run.


After the top's RTL mends (commit a8308e5) the draw's 21st control mutant,
which takes 105's place once 105 is proved, is mutant 110 (``stage1_issues``
stuck at 1 in ``rtl/pme_lane.v``, line 207). In mends_top_record_3 105 was
proved, 110's proof ran out of the same 116 s (70 s of its search), and the
bench did not catch it: 13 of 20. The draw therefore stands at 13 of 20 unless
both proofs close; the rows of ``pme_top`` and ``pme_top_1500`` say so, and
``make lane-slots`` stands in for 110's proof (*kirkby-pme verification*,
The top's control draw and the proof's CPU limit), after two direct proofs of
its equivalence on one lane gave no answer. The final revision's draw passed in
mends_final_top_record_1 (its RTL differs, so its draw does too).
