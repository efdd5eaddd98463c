R36 ``make signoff`` from a clean checkout of 67a5db7: releases 1.3, 1.4 and 1.5
==============================================================================

A clean clone of commit 67a5db7 was built with ``make signoff``, which now runs release
1.3, release 1.4's ECO and the 1,100 MHz grade (release 1.5), with every sign-off run and
own check, the lock compared. The grade's layouts ran beside release 1.3's. The whole
run took 7,583 s (126 minutes) on 15 cores; ``.ci/run`` ran on another clean clone of 066664e beside
it for its first 21 minutes and passed 19 of 19 steps in 1,247 s with an empty home
folder, and ``make grade-handoff`` ran on this clone during the ECO's sign-off runs
(R37). Later commits change documents only.

.. code-block:: text

   PASS platform (0 s)
   PASS slice_layout (131 s)
   PASS engine_layout (1021 s)
   PASS slice_signoff (437 s)
   PASS engine_signoff (1056 s)
   PASS own_checks (487 s)
   PASS eco_slice_layout (203 s)
   PASS eco_slice_signoff (436 s)
   PASS eco_engine_signoff (1073 s)
   PASS eco_own_checks (540 s)
   PASS grade_layout (0 s)
   PASS grade_slice_signoff (467 s)
   PASS grade_engine_signoff (1159 s)
   PASS grade_own_checks (573 s)
   signoff: 14 passed, 0 failed

The grade's layouts, which ran in the background from the start, had ended by the time
the script waited for them (``grade_layout``, 0 s). A step passes when its command
exits 0, which the sign-off command also does on OPEN; the verdicts follow.

Release 1.3
-----------

Both levels end SIGNOFF PASS with the lock compared and every own check passing. The
routed DEFs are byte for byte those of R26, R30 and R32 (the top's ``final.def`` sha256
0122156f..., the slice's ``5_route.def`` 1baf3ac4...), though the top's placement,
clock tree and routing scripts gained the grade's settings, which release 1.3 leaves
off.

.. code-block:: text

   SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing func: worst slack setup SS 20.84, hold SS 36.02, hold FF 9.12 ps
   SCAN PASS: 64 chains, longest 383, 7041 bits compared

Release 1.4
-----------

The ECO's database is R32's (``eco.def`` sha256 b0fe7b47...), its slice run is open on
the ECO's size goals alone and its top run on the levels check alone, as in R32, and
every own check passes on the ECO's databases.

.. code-block:: text

   SIGNOFF OPEN fae_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN fae_engine_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   PASS flat_timing func: worst slack setup SS 25.03, hold SS 36.02, hold FF 9.12 ps
   SCAN PASS: 64 chains, longest 400, 8017 bits compared

Release 1.5, the 1,100 MHz grade
--------------------------------

The grade's routed DEFs are byte for byte those of R35 (built in another folder from
the same scripts), both grade configurations end SIGNOFF PASS with their figures
compared with ``runs/signoff.csv``, and every own check passes on the grade's databases.

.. code-block:: text

   figures: bench_port_to_write_cycles=6 bench_forced_slot_interval_ends=4120 bench_clear_bound_ends=1.0589e+06 synth_cells=10450 die_area_um2=15147 core_area_um2=6825.1 cell_area_um2=2182.7 wire_length_um=2.1764e+05 power_mw=64.936 period_ns=0.909 setup_slack_ns=0.026558 hold_slack_ns=0.0124 timed_endpoints=14044 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fae_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_updates_per_cycle=2 bench_pass_cycles=2 synth_cells=20740 die_area_um2=78320 core_area_um2=75948 cell_area_um2=5715.1 wire_length_um=7.0285e+05 power_mw=348.72 period_ns=0.909 setup_slack_ns=0.011991 hold_slack_ns=0.005009 timed_endpoints=35328 exceptions=16 excepted_endpoints=2412 max_delays_ns=13.409
   SIGNOFF PASS fae_engine_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
   PASS slvt_share: worst 5.2% (at most 28%): final.v 5.2% (705 of 13488); final.v 5.2% (1695 of 32895)
   PASS floorplan_targets slice: 17 of 17 items, utilization 55.0%
   PASS floorplan_targets engine: 17 of 17 items, utilization 92.3%
   PASS ir_sum: worst VSS 2.2% (at most 2.5%): VDD 0.161 + 1.71 = 1.87%, VSS 0.182 + 2.01 = 2.2%
   PASS clock_slew (4 lines, both levels and modes): the SDC sets no clock-path slew limit
   PASS flat_timing func: worst slack setup SS 11.99, hold SS 27.07, hold FF 5.01 ps
   PASS flat_timing shift: worst slack setup SS 9102.99, hold SS 27.07, hold FF 5.01 ps
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 8 chains, longest 387, 260 bits compared
   SCAN PASS: 64 chains, longest 387, 7185 bits compared
   PASS view_compare: 8 arc groups within 5 ps

The grade's margins are thin at the top: setup +12.0 ps at SS into the export macro's
write data (an estimate, since it ends at an SRAM) and +14.5 ps from ``exp_ready`` into
the ``exp_data`` clock gate's enable, hold +5.0 ps at FF, and the port clock arrival
39.9 ps against 45.5 ps. The IR sum's worst rail, VSS, is at 2.2% of 2.5%.
