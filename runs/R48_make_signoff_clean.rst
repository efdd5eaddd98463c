R48 make signoff from a clean checkout: every release with the repairs
======================================================================

``make signoff`` ran on a fresh clone of commit 27b9ad6 in ``/var/cache``, with ``build/``
a link to an empty folder and the locked limits copied in. It took 8,158 s (136
minutes) on 15 cores and ended ``signoff: 19 passed, 3 failed``. Each
release's own checks now run beside the next release's steps. Every routed DEF equals
the one that R47's working build gave, byte for byte. The clone lacked the link to the
locked files until the first two sign-off runs had ended, so ``fae_slice`` and
``fae_engine`` report the lock check as not applicable. Run again on the same clone with
``--only lock`` both pass it (3 of 3), and every later run compared the lock.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``slice_layout``, ``engine_layout``
     - 92 s, 769 s
     - release 1.3's routed DEFs as in R47
   * - ``slice_signoff``, ``engine_signoff``
     - 232 s, 835 s
     - SIGNOFF PASS on ``fae_slice`` and ``fae_engine``
   * - ``own_checks``
     - 419 s
     - every own check passes; the floorplan check leaves the die's aspect open
   * - ``eco_slice_layout``
     - 145 s
     - the ECO on the repaired slice: 768 cells added, 241 removed
   * - ``eco_slice_signoff``, ``eco_engine_signoff``
     - 350 s, 1,032 s
     - SIGNOFF FAIL on ``fae_slice_eco`` (clocks, besides the open goals) and on
       ``fae_engine_eco`` (levels)
   * - ``eco_own_checks``
     - 573 s
     - every own check passes
   * - ``grade_slice_signoff``, ``grade_engine_signoff``
     - 402 s, 1,229 s
     - SIGNOFF PASS on ``fae_slice_1100``, SIGNOFF FAIL on ``fae_engine_1100`` (clocks,
       electrical)
   * - ``grade_own_checks``
     - 476 s
     - every own check passes
   * - ``lp_slice_signoff``, ``lp_engine_signoff``
     - 364 s, 974 s
     - SIGNOFF PASS on ``fae_slice_lp`` and ``fae_engine_lp`` with the power goals
   * - ``lp_own_checks``
     - 471 s
     - every own check and the enable check pass
   * - ``three_bin_slice_signoff``, ``three_bin_engine_signoff``
     - 343 s, 895 s
     - SIGNOFF PASS on ``fae_slice_3bin`` (12,083 um2, 35.08 mW) and ``fae_engine_3bin``
       (65,080 um2, 197.63 mW); the slice's mutants 26 of 30 with the saturation bench
   * - ``three_bin_own_checks``
     - 496 s
     - every own check, the enable check at three bins and the bench patch check (24 runs,
       4,938,211 clock edges) pass

::

    SIGNOFF PASS fae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL fae_slice_eco (not signed off): 28 passed; failed: clocks; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL fae_engine_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fae_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fae_engine_1100 (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fae_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fae_slice_3bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine_3bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Failures
--------

- ``fae_slice_eco``, clocks: ``slew/func/TT 63.535 ps (at most 60),
  u_scanner.walk_wait[7]$_SDFFE_PP0P_/CLK; 4 of 3092 pins over``. The ECO hangs each new
  register on the nearest clock leaf that has taken fewer than two, and on the repaired
  slice one leaf took two of the walk's registers. With one new register a leaf the clock
  check passes (R49). The top's levels check fails with the slice's run.
- ``fae_engine_1100``, clocks: ``port_skew/func/SS/clk_core 0.083269 ns (at most 0.04545),
  u_pass_through.east_stage[157]$_DFF_P_/CLK at 0.5866, mean 0.5033; 544 of 1847 port
  registers over``. The east stage's clock runs through the tree's long trunk of single
  buffers to the east edge, whose level-2 BUFx4 alone takes 120 ps. Before the repairs the
  same registers were the worst at 39.9 ps.
- ``fae_engine_1100``, electrical: ``slew/func/SS 8 pins over; worst u_slice3/in_close[1]
  0.4943 ns (at most 0.3198), _22659_/Y 0.4495 ns``, an INVx1 driving 27.7 fF of routed
  wire. The routing stage's repair judged slew on the global routes.

Neither of the grade top's failures was seen in R47, whose partial runs did not include
the clock and electrical checks of that level. Both stand in ``signoff/pending`` without an
attempt, so release 1.5 is not signed off on its repaired layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, hold (ps)
     - Power (mW)
     - Slew at SS (ps)
     - Port clock arrival (ps)
   * - ``fae_slice``, ``fae_engine``
     - +21.0, +12.1; +45.9, +9.9
     - 56.80, 308.53
     - 232.0, 277.3
     - 13.7, 23.3
   * - ``fae_slice_1100``, ``fae_engine_1100``
     - +7.0, +12.9; +0.1, +10.7
     - 64.89, 349.73
     - 217.6, 494.3
     - 12.0, 83.3
   * - ``fae_slice_lp``, ``fae_engine_lp``
     - +32.6, +11.9; +35.2, +7.7
     - 42.88, 232.04
     - 203.2, 301.9
     - 12.5, 25.3
   * - ``fae_slice_3bin``, ``fae_engine_3bin``
     - +39.6, +12.0; +95.7, +6.7
     - 35.08, 197.63
     - 199.2, 183.8
     - 12.5, 24.7

Every sign-off run that reached it passed the record check against ``runs/signoff.csv``
as renewed in R47.
