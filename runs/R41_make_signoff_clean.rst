R41 make signoff from a clean checkout: releases 1.3, 1.4, 1.5 and 1.6
======================================================================

``make signoff`` ran on a fresh clone of commit 2e7ec00 in ``/var/cache``, with ``build/``
a link to an empty folder, the locked limits copied in and nothing else from earlier
builds. It took 10,319 s (172 minutes) on 15 cores and ended ``signoff: 18 passed, 0
failed``. The grade's layouts (about 23 minutes) and then release 1.6's (about 21
minutes) ran in the background beside release 1.3's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``slice_layout``, ``engine_layout``
     - 125 s, 1,092 s
     - release 1.3's routed DEFs byte for byte R36's (and so R26's)
   * - ``slice_signoff``, ``engine_signoff``
     - 362 s, 1,238 s
     - SIGNOFF PASS on ``fae_slice`` and ``fae_engine``
   * - ``own_checks``
     - 490 s
     - every own check passes
   * - ``eco_slice_layout``
     - 179 s
     - ``eco.def`` byte for byte R36's (and so R32's)
   * - ``eco_slice_signoff``, ``eco_engine_signoff``
     - 490 s, 1,091 s
     - SIGNOFF OPEN on ``fae_slice_eco`` (goals) and ``fae_engine_eco`` (levels), as in R32
   * - ``eco_own_checks``
     - 543 s
     - every own check passes
   * - ``grade_slice_signoff``, ``grade_engine_signoff``
     - 458 s, 1,176 s
     - SIGNOFF PASS on ``fae_slice_1100`` and ``fae_engine_1100``; DEFs byte for byte R36's
   * - ``grade_own_checks``
     - 576 s
     - every own check passes
   * - ``lp_slice_signoff``, ``lp_engine_signoff``
     - 578 s, 1,284 s
     - SIGNOFF PASS on ``fae_slice_lp`` (42.81 mW, goal 47.0) and ``fae_engine_lp``
       (231.54 mW, goal 255.0); DEFs byte for byte R40's
   * - ``lp_own_checks``
     - 637 s
     - every own check passes, and the macro enable check on both levels

::

    SIGNOFF PASS fae_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ENABLES PASS slice: runs scan_full mgmt random walk_hazard pass and see every kind of the table: ...
    ENABLES PASS engine: runs workload record_read back_pressure registers pass and see every kind of the table: ...
    signoff: 18 passed, 0 failed

Both release 1.6 runs pass their ``record`` check against ``runs/signoff.csv``, and every
figure is R40's. The run is 46 minutes longer than R36, for release 1.6's two sign-off
runs, own checks and enable check; its layouts add no time, since they end before the
foreground needs them.
