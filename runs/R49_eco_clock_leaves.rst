R49 release 1.4's ECO with one new register a clock leaf
========================================================

In R48 the ECO's slice failed the clock check besides its open size goals: four clock
pins of one leaf at up to 63.5 ps of slew at TT against 60 ps, after that leaf took two of
the walk's registers. The ECO stage now hangs each new register on the nearest leaf of its
clock group that has taken none (commit 9ab152e). The same clone as R48 was brought to
commit ce3653a, and ``make eco eco-engine``, both ECO sign-off runs and
``make check-own-eco`` ran there as in ``make signoff``. Nothing else was rebuilt, since
no other stage's inputs changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R48
     - R49
   * - Cells added, removed (goals 600, 200)
     - 768, 241
     - 761, 241
   * - Nets rerouted by the sign-off check (goal 1,000)
     - 1,970
     - 1,994
   * - Worst clock slew at TT (at most 60 ps)
     - 63.5 ps, 4 pins over
     - 44.0 ps
   * - Slice setup, hold
     - +21.4, +9.9 ps
     - +16.6, +8.6 ps
   * - Slice verdict
     - FAIL (clocks), goals open
     - OPEN, goals alone
   * - Top verdict
     - FAIL (levels)
     - OPEN (levels)

::

    SIGNOFF OPEN fae_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN fae_engine_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

Every own check passes on the ECO's databases (withdrawn master in none of 36 inputs, SLVT
9.4% and 2.3%, IR sum VDD 1.70% and VSS 1.98%, flat timing +16.6 ps setup and +9.9 ps
hold, view comparison and scan shift). The frozen exception list is unchanged. The
hand-off views of releases 1.3, 1.6 and 1.7 and the layout pictures were written in the
same clone at ce3653a, and those of release 1.4 after this run.
