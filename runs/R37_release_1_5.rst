R37 Release 1.5: the 1,100 MHz grade's release runs and hand-off views
=====================================================================

On the clean clone of R36 (commit 67a5db7), after its ``make signoff`` had ended SIGNOFF
PASS on both grade configurations, the sign-off command ran with its release bars on
each, and ``make grade-handoff`` wrote the grade's views.

Release runs
------------

``signoff run signoff/fae_slice_1100.toml --release`` and then
``signoff/fae_engine_1100.toml --release``, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS fae_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (449 s)
   SIGNOFF PASS fae_engine_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (1,031 s)

Both pass with their release bars, so nothing is open on either grade level: no row of
``signoff/pending`` names a grade configuration, and the figures equal those recorded in
``runs/signoff.csv``. The top's levels check read the slice's report of the R36 run.

Hand-off views
--------------

``make grade-handoff`` (250 s) wrote GDS, LEF, Liberty of each corner (at the grade's
constraints, one corner a session), netlists, SPEF of each corner and the constraints
of both levels into ``build/g1100/handoff/fae_slice/`` and
``build/g1100/handoff/fae_engine/``, each with a ``MANIFEST`` that names commit 67a5db7
and the sum of every file. The withdrawn-master check read each level's LEF, netlists
and GDS before the manifest was written:

.. code-block:: text

   PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs
   PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs

The sums of the GDS files begin ``a22ff875`` (slice) and ``7c40bccb`` (top), and those
of the SS timing views ``c513453a`` (slice) and ``ecae4daa`` (top).

The layout picture of the grade's top is ``runs/engine_1100_layout.png``, and that of
its slice ``runs/slice_1100_layout.png``, drawn from the same routed DEFs by ``make
grade-pictures``.
