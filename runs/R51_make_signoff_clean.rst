R51 make signoff from a clean checkout: release 1.5 signed off with the repairs
===============================================================================

``make signoff`` ran on a fresh clone of commit e85683c in ``/var/cache``, with ``build/``
a link to an empty folder, the link to the locked files made before the start, and the
locked limits copied in. It took 9,982 s (166 minutes) on 15 cores, beside two CI runs
(of e85683c and 78a0259), and ended ``signoff: 22 passed, 0 failed``. The routed DEFs of
releases 1.3, 1.6 and 1.7 equal R48's byte for byte, and the 1,100 MHz top's
equals that of R50's working build. Every sign-off figure of releases 1.3, 1.4, 1.6 and 1.7
equals R48's, but for the simulators' run times.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``slice_layout``, ``engine_layout``
     - 79 s, 1,162 s
     - release 1.3's routed DEFs as in R48
   * - ``slice_signoff``, ``engine_signoff``
     - 286 s, 1,236 s
     - SIGNOFF PASS on ``fae_slice`` and ``fae_engine``
   * - ``own_checks``
     - 564 s
     - every own check passes; the floorplan check leaves the die's aspect open
   * - ``eco_slice_layout``
     - 213 s
     - the ECO on the repaired slice: 761 cells added, 241 removed, as in R49
   * - ``eco_slice_signoff``, ``eco_engine_signoff``
     - 433 s, 1,234 s
     - SIGNOFF OPEN on ``fae_slice_eco`` (goals) and ``fae_engine_eco`` (levels)
   * - ``eco_own_checks``
     - 649 s
     - every own check passes
   * - ``grade_slice_signoff``, ``grade_engine_signoff``
     - 502 s, 1,243 s
     - SIGNOFF PASS on ``fae_slice_1100`` and ``fae_engine_1100``
   * - ``grade_own_checks``
     - 529 s
     - every own check passes: SLVT 9.7% and 4.8%, IR sum VDD 1.87% and VSS 2.17%, flat
       timing +7.0 ps setup at SS and +8.8 ps hold at FF
   * - ``lp_slice_signoff``, ``lp_engine_signoff``
     - 475 s, 1,238 s
     - SIGNOFF PASS on ``fae_slice_lp`` and ``fae_engine_lp`` with the power goals
   * - ``lp_own_checks``
     - 663 s
     - every own check and the enable check pass
   * - ``three_bin_slice_signoff``, ``three_bin_engine_signoff``
     - 539 s, 898 s
     - SIGNOFF PASS on ``fae_slice_3bin`` and ``fae_engine_3bin`` with their area and power goals
   * - ``three_bin_own_checks``
     - 443 s
     - every own check, the enable check at three bins and the bench patch check pass

Figures of the 1,100 MHz top:

::

    figures: bench_updates_per_cycle=2 bench_pass_cycles=2 synth_cells=20671 die_area_um2=78320 core_area_um2=75948 cell_area_um2=5621.9 wire_length_um=7.1125e+05 power_mw=348.42 period_ns=0.909 setup_slack_ns=0.008909 hold_slack_ns=0.008751 timed_endpoints=35264 exceptions=16 excepted_endpoints=2412 max_delays_ns=13.409
    SIGNOFF PASS fae_engine_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Port clock arrival of the top's port registers against the mean: 23.6, 29.4 and 37.1 ps at
SS, TT and FF (at most 45.5 ps); worst slew 264.8 ps at ``pass_repeat_west_254/A``; 27 of
30 mutants and 15 of 20 control mutants caught. After the run, ``make grade-handoff``
and ``make grade-pictures`` ran in the same clone (159 s), and the picture equals the one committed from R50's working build.
