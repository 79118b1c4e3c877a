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
