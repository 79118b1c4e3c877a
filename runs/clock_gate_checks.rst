Clock gate enable checks
========================

Five mutant survivors only kept a clock gate open (top 21, 102 and 104, slice
30 and 101), with "power only" as the written reason. The specification's
clock-gating rules say when each gate is closed, so a check of every gate's
enable in each idle state should catch them.

The checks could not go into the bench. Sign-off's design check refuses a
bench that reaches into the design (``dut.`` or ``bind``), and its mutant
runs simulate a flattened netlist, so no bench that it runs can see a gate's
enable. ``make gate-enables`` (and ``gate-enables-final``) builds the bench
unchanged with a watcher bound into every ``pme_clock_gate`` and every slice,
and repeats sign-off's bench runs against the rules (*kirkby-pme
verification*, Clock gate enables).

Runs
----

Each mutant was applied by hand to a scratch copy of the RTL:

=========  ===========  ====================================================
mutant     runs failed  first failure
=========  ===========  ====================================================
top 21     11 of 11     ``u_pout.u_gate`` open with the engine idle
top 102    10 of 11     ``u_slice_0.u_spectral_gate`` open during unload
top 104    11 of 11     ``u_slice_4.u_spectral_gate`` open during G load
slice 30   11 of 11     ``u_slice_0.u_spectral_gate`` open during G load
slice 101  11 of 11     ``u_slice_0.u_spectral_gate`` open during G load
top 16     3 of 11      ``u_xbar.u_gate`` closed in a core reset
top 91     3 of 11      ``u_slice_3.g_lane[0].u_lane_gate`` closed in a reset
=========  ===========  ====================================================

The real RTL passes every run of both revisions (27 to 29 s of CPU for the
base's eleven, 32.9 s for the final's twelve). Sign-off's draws, run again on
cores 10 to 14, did not move, as expected for a check outside its bench:

=================  ==============  ==============  =====================================
level              all, before     all, after      control, after
=================  ==============  ==============  =====================================
pme_top            26 of 30        26 of 30        14 of 20
pme_slice          27 of 30        26 of 30        18 of 20 (mutant 24's proof ran out)
pme_top_final      26 of 30        26 of 30        14 of 20
=================  ==============  ==============  =====================================

Open
----

- Three windows are left out of the rules, because the RTL keeps a gate open
  under load where the specification's flag timing has it closed: the lanes
  through a transpose after an FFT stage (about 1,040 cycles in each of two
  transpose pairs), the spectral unit from spectral 1 to inverse transpose B
  (about 5,200 cycles), and the crossbar through the first FFT stage after
  the transposes (about 520 cycles twice a job). Each costs power under load
  only, since every gate is closed when the engine is idle, and the idle
  target is met (1.7%). The RTL is frozen, so the choice between changing the
  RTL and the specification's timing is left open.
- The top's control draw stays on its bar (14 of 20), since the check does
  not count in sign-off.
