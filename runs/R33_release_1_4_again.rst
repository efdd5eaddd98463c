R33 Release 1.4 runs again at f6050b5, not signed off
=====================================================

The release runs and views of R31 were repeated in the clean clone of R32 (commit
f6050b5), after its ``make signoff``, so that they follow the top's bench with its
``dormant`` run and the removed pending row. Release 1.4 is still not signed off: its
sign-off runs end SIGNOFF OPEN (R32), and its release runs fail on the items that stay
open, which are now the slice ECO's three size goals alone and, through them, the top's
levels check.

Release runs
------------

``signoff run --release`` ran on both ECO configurations, each with its own ``--out``,
with the lock compared. The release bars allow nothing open.

.. code-block:: text

   FAIL  goals        5 of 8 items passed, 0 s
           fail cells_added: 742 (at most 600) [open: ...]
           fail cells_removed: 249 (at most 200) [open: ...]
           fail nets_rerouted: 1948 (at most 1000) [open: ...]
   SIGNOFF FAIL fae_slice_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1019 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fae_slice: build/signoff/fae_slice_eco/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL fae_engine_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Every other check and bar passes at both levels, the top's mutants (15 of 20 in the
control draw) among them. The top's levels check reads the slice's verdict of R32.

Hand-off views
--------------

``make handoff-eco`` then rebuilt release 1.4's views in the same clone (3 minutes 22
seconds), with manifests that give commit f6050b5. Every file is the same as R31's but
for the date that the GDS and SPEF writers stamp into their headers: the LEF, Liberty,
netlists and SDC have R31's sha256, the SPEF files equal R31's once their ``*DATE`` line
is left out, and each GDS has R31's size, with the same cells and shapes by KLayout's
layout comparison; the bytes that differ are the dates in its library and cell headers. The views come from the same databases, since R32's ``eco.def`` and the top's
``final.def`` are R30's byte for byte.

.. code-block:: text

   PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs
   PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs

``.ci/run`` on a clean clone of f6050b5 with an empty home folder passed 13 of 13 steps
in 777 s (R32).
