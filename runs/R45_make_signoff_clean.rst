R45 make signoff from a clean checkout: releases 1.3 to 1.7
===========================================================

``make signoff`` ran on a fresh clone of commit 3738298 in ``/var/cache``, with ``build/``
a link to an empty folder, the locked limits copied in and nothing else from earlier
builds. It took 12,985 s (216 minutes) on 15 cores and ended ``signoff: 22 passed, 0
failed``. The grade's layouts, release 1.6's and then release 1.7's ran in the background
beside release 1.3's and ended before the foreground needed them.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``slice_layout``, ``engine_layout``
     - 127 s, 1,161 s
     - release 1.3's routed DEFs byte for byte R41's
   * - ``slice_signoff``, ``engine_signoff``
     - 379 s, 1,303 s
     - SIGNOFF PASS on ``fae_slice`` and ``fae_engine``
   * - ``own_checks``
     - 581 s
     - every own check passes
   * - ``eco_slice_layout``
     - 263 s
     - the ECO's slice and top as in R41
   * - ``eco_slice_signoff``, ``eco_engine_signoff``
     - 618 s, 1,241 s
     - SIGNOFF OPEN on ``fae_slice_eco`` (goals) and ``fae_engine_eco`` (levels), as in R32
   * - ``eco_own_checks``
     - 533 s
     - every own check passes
   * - ``grade_slice_signoff``, ``grade_engine_signoff``
     - 492 s, 1,209 s
     - SIGNOFF PASS on ``fae_slice_1100`` and ``fae_engine_1100``; DEFs byte for byte R41's
   * - ``grade_own_checks``
     - 566 s
     - every own check passes
   * - ``lp_slice_signoff``, ``lp_engine_signoff``
     - 453 s, 1,173 s
     - SIGNOFF PASS on ``fae_slice_lp`` and ``fae_engine_lp``; DEFs byte for byte R41's
   * - ``lp_own_checks``
     - 602 s
     - every own check passes, and the macro enable check on both levels
   * - ``three_bin_slice_signoff``, ``three_bin_engine_signoff``
     - 527 s, 1,111 s
     - SIGNOFF PASS on ``fae_slice_3bin`` (12,083 um2, 35.01 mW) and ``fae_engine_3bin``
       (65,080 um2, 197.84 mW); DEFs byte for byte R44's; the slice's mutants 26 of 30
       with the saturation bench
   * - ``three_bin_own_checks``
     - 644 s
     - every own check passes on the derivative's databases, the macro enable check at
       three bins on both levels, and the bench patch check at four

::

    SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN fae_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN fae_engine_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fae_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fae_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fae_slice_3bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine_3bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS bench_patch: 24 runs draw the same stimulus (4582364 clock edges) and give the same figures and verdicts ...
    signoff: 22 passed, 0 failed

Every routed DEF of releases 1.3, 1.5 and 1.6 and the ECO's slice is R41's byte for byte,
and release 1.7's two are R44's, so the floorplans' outline settings change nothing for
the four-bin releases. Every sign-off run passes its ``record`` check against
``runs/signoff.csv``. Release 1.7 is signed off by this run. Its slice's draw catches 26
of 30 with the extra saturation bench of R46 and 25 by the locked bench alone, which is
what binds at a release. The run is 44 minutes longer than R41, for release 1.7's two
sign-off runs and its own, enable and bench patch checks; its layouts add no time.
