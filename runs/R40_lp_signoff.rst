R40 Release 1.6: routing and sign-off
=====================================

Both levels of release 1.6 were routed from the placements of R39 with release 1.3's
scripts and settings, and signed off with ``signoff/fae_slice_lp.toml`` and
``signoff/fae_engine_lp.toml``, four threads for the slice and eight for the top.

Slice
-----

Routed with no router violation; the stage reads +15.2 ps setup and +11.7 ps hold. The
first whole sign-off run failed only its ``record`` check, since ``runs/signoff.csv`` had
no row for the new configuration yet. The second run, with ``--record``, ends **SIGNOFF
PASS** (28 checks passed, commit d06fee3 for the layout):

::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=42.808 period_ns=1 setup_slack_ns=0.023884 hold_slack_ns=0.012835
    SIGNOFF PASS fae_slice_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - Release 1.3's scripts and settings
     - No router violation; stage +49.6 ps setup, +9.0 ps hold. Sign-off: setup
       +61.4 ps, hold +9.3 ps, power 231.36 mW; FAIL ``electrical`` alone (7 pins of the
       scan enable's tree at up to 407 ps of slew at SS against 320, behind two
       ``HB1xp67`` delay cells, ``max_length13666`` and ``max_length13667``, that the
       routing stage's repair had put between the tree's levels), which is attempt 1 of
       the 1,100 MHz grade's failure (R35)
   * - 2
     - The grade's first edit after the routing repair, ``ENABLE_TREE_BUFFERS``
       (commit 545acbf): 9 delay cells of the enable's tree made ``BUFx12f``
     - No router violation; stage +49.3 ps setup, +9.6 ps hold. **SIGNOFF PASS**
       (29 checks passed)

::

    PASS  electrical   13 of 13 items passed
    PASS  levels       ... build/signoff/fae_slice_lp/report.json says PASS
    figures: bench_updates_per_cycle=2 bench_pass_cycles=2 ... power_mw=231.54 period_ns=1
             setup_slack_ns=0.063507 hold_slack_ns=0.009818
    SIGNOFF PASS fae_engine_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The grade's second edit (``LEAF_SPAN``) is not needed: the top's clock slew is 36.9 ps
at TT against 60.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS
     - +23.9 ps, ``rst_core_n`` to ``u_scanner.scan_epoch[14]``
     - +63.5 ps, inside the distributor's queue 3
   * - Hold at FF
     - +12.8 ps
     - +9.8 ps
   * - Static IR drop
     - VDD 0.10%, VSS 0.10% (at most 0.3%)
     - VDD 1.13%, VSS 1.33% (at most 2.2%)
   * - Worst slew at SS
     - 243.6 ps
     - 275.9 ps at ``u_pass_through.east_stage[478]/D``
   * - Clock arrival at port registers, against the mean
     - 9.8 ps (SS)
     - 22.5 ps (SS)
   * - Clock slew at TT
     - 25.5 ps
     - 36.9 ps
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 16 of 20
   * - Power on the workload
     - 42.81 mW on ``scan_full`` (goal 47.0)
     - 231.54 mW on ``workload`` (goal 255.0)

Own checks
----------

``make lp-check-own`` on these databases and sign-off runs, and ``make check-enables`` on
release 1.6's sources, pass:

::

    PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
    PASS slvt_share: worst 8.5% (at most 28%): final.v 8.5% (1136 of 13373); final.v 2.2% (691 of 31767)
    PASS floorplan_targets slice: 17 of 17 items, utilization 54.9%
    PASS floorplan_targets engine: 17 of 17 items, utilization 92.3%
    PASS ir_sum: worst VSS 1.43% (at most 2.5%): VDD 0.0999 + 1.13 = 1.23%, VSS 0.101 + 1.33 = 1.43%
    PASS clock_slew fae_engine.func: the SDC sets no clock-path slew limit (...)
    PASS flat_timing func: worst slack setup SS 63.51, hold SS 31.83, hold FF 11.57 ps
    PASS flat_timing shift: worst slack setup SS 9063.51, hold SS 31.83, hold FF 11.57 ps
    XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
    SCAN PASS: 64 chains, longest 387, 7185 bits compared
    PASS view_compare: 8 arc groups within 5 ps

The clock slew check reads the constraints of each level and mode and passes because they
set no clock-path slew limit, as in every release. The sign-off ``clocks`` check measures
clock slew against its own limit of 60 ps (25.5 ps in the slice, 36.9 ps at the top).

Power against release 1.4
-------------------------

Release 1.4 at 1.0 GHz from R38 against release 1.6, at TT on the same runs, from the
sign-off runs' per-instance tables. Every figure is an estimate on the kit's
typical-only SRAM views, which book every clock-pin edge whatever the enable.

.. list-table::
   :header-rows: 1

   * - Level and group
     - Release 1.4 (R38)
     - Release 1.6
   * - Slice, cells
     - 4.18 mW
     - 3.48 mW
   * - Slice, bin macros from the views
     - 22.89 mW
     - 6.90 mW
   * - Slice, epoch macro from the view
     - 2.83 mW
     - 2.43 mW
   * - Slice, fixed macro figures
     - 30.00 mW
     - 30.00 mW
   * - **Slice, total** (``scan_full``)
     - **59.89 mW**
     - **42.81 mW**
   * - Top alone, cells
     - 24.79 mW
     - 24.02 mW
   * - Top alone, export register files from the views
     - 22.06 mW
     - 10.49 mW
   * - Top alone, key macros from the views
     - 11.30 mW
     - 1.80 mW
   * - Top alone, fixed macro figures
     - 24.00 mW
     - 24.00 mW
   * - **Engine, with four slices at their own figure** (``workload``)
     - **321.70 mW**
     - **231.54 mW**

The slice's cells also take less, since the read registers of the bins that are not read
see no new data. The export register files keep about half their view power, because each
port is enabled in 46% of the workload's cycles.

Mutants
-------

The slice's survivors are release 1.4's four (R39). The top's are R32's list at new
numbers: 7 and 18 (R23's reasons), 25 in the all draw, and 91, 92, 96 and 103 in the
control draw, whose reasons R32 gives; R32's 109 is caught here. Survivor 96 holds the
epoch macro's enable high in every cycle, which no port shows. The macro enable check
catches it: with that line in release 1.6's tree, ``make enables-slice-scan_full
ENABLES_LP_TREE=...`` fails with 2,208 enable mismatches in ``scan_full``.
