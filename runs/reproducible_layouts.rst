Reproducible GDS and layouts
============================

The base top's release run failed its levels check because the base slice's
GDS in that tree had been merged again after the slice's own run. A merge of
the same DEF gave a different file each time, since KLayout writes the date of
the merge into the library and every cell header. The top's run then met a
slice GDS that no slice run had judged.

GDS
---

The same routed slice DEF (``build/pme_slice/final.def``) was merged twice
with the same inputs, a second apart, before and after the change:

==================  ================================  ================================
merge               before (dates written)            after (zero dates)
==================  ================================  ================================
first               ``8e3a9927...fa1e8``              ``1faab04d...a830e``
second              ``d47f10ff...32298``              ``1faab04d...a830e``
==================  ================================  ================================

Before, ``cmp`` put the first difference at byte 22, in the library's date.
After, both files are equal, and against the earlier merge they differ only
in 3,682 date bytes, at the same size (90,434,542 bytes). Both merge scripts
now write zero dates, and the GDS rules and the final revision's floorplan
take their inputs by content stamp, so that a DEF written again with the same
content merges nothing new.

Layouts
-------

The router's own commands left the layout scripts for two hook files in
``tools/`` (the post-route repair, timing extraction and route check, and
the clock tree's bounds). Every stage that sources a hook names it among its
inputs, so each level was rebuilt from synthesis at the same thread counts.
The DEFs came out bit for bit as before (MD5):

=================  ====================================  ==========================================
level              DEF before and after                  run
=================  ====================================  ==========================================
pme_slice          ``2be6780937973140a70225559d9225e5``  whole slice, 8 threads, 135 s
pme_top            ``db8f906456fd4e2737bb2a703e66963b``  whole top, 4 threads (with the slice again)
pme_slice_final    ``9e9b6e045c0ea8ce38c280a662aacc01``  final slice from its first stage, 276 s
pme_top_final      ``b5c5270ea07bd7669d9838dfb928eb48``  before the hooks only, in a fresh clone
=================  ====================================  ==========================================

A fresh clone at 664941e (before the hooks) rebuilt all four levels to the
same four DEFs. The final top was not rebuilt with the hooks on its old clock
line, because its clock line changed next (run record *Final top clock line*).

The release run's clean clone at c1e1c3b, with the hooks and the final top's
new line, gave the same DEFs for the base slice, the base top and the final
slice as above, and for the final top the working tree's
``4b2add435badb473df32ec05e97073bb`` (final_top_4). Its base slice GDS equals
the working tree's merge of the same DEF (SHA-256 ``1faab04d...a830e``).

Hand-off guard
--------------

``make handoff`` refused a GDS older than its DEF by date. With the GDS now
merged only on a change of content, a DEF written again with the same
content left the GDS older, and the working tree's hand-off stopped::

    handoff: build/pme_slice/final.gds is older than build/pme_slice/final.def

The guard now compares the GDS with the DEF's content stamp, which the merge
itself follows. The same GDS then passed, and with the stamp dated as after
a change of content it was refused again::

    handoff: build/pme_slice/final.gds is older than the content of its DEF

The release run's hand-off ran in a clean clone before this change, where
every GDS was merged after its DEF, so it is not affected.
