R35 The 1,100 MHz grade: routing and sign-off of both levels
============================================================

Both grade levels of R34 were routed and signed off with release 1.3's scripts and
settings, the grade's constraints, and, at the top, the two edits that the first top
run asked for. Commands: ``make grade-views-slice grade-gds-slice grade-final-engine
grade-gds-engine``, then ``signoff run signoff/fae_slice_1100.toml`` and
``signoff/fae_engine_1100.toml`` (with ``--record`` once each, which wrote their rows in
``runs/signoff.csv``), and ``make grade-check-own``. The slice is that of commit d0c8f7a;
the top's last layout and its sign-off run are those of commit 1068c73, recorded at
67a5db7.

Slice
-----

The routing stage left no router violation, and the extracted slice read +20.1 ps setup
and +11.9 ps hold in the stage's own timer. The first whole sign-off run passed every
check but ``record``, which had no row yet; with ``--record`` it ended SIGNOFF PASS
(28 checks).

.. code-block:: text

   figures: bench_port_to_write_cycles=6 bench_forced_slot_interval_ends=4120 bench_clear_bound_ends=1.0589e+06 synth_cells=10450 die_area_um2=15147 core_area_um2=6825.1 cell_area_um2=2182.7 wire_length_um=2.1764e+05 power_mw=64.936 period_ns=0.909 setup_slack_ns=0.026558 hold_slack_ns=0.0124 timed_endpoints=14044 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fae_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - Release 1.3's scripts and settings
     - Routed with no router violation; stage +0.8 ps setup, +7.5 ps hold. Sign-off: setup
       +16.7 ps (``exp_ready`` into the ``exp_data`` clock gate's enable), hold +11.2 ps;
       FAIL ``electrical`` (5 pins of the scan enable's tree at up to 461 ps of slew at SS,
       behind repair buffers made delay cells, such as ``max_length13657``, an
       ``HB1xp67`` driving two ``BUFx12f`` 40 um apart) and ``clocks`` (67.6 ps of clock
       slew at TT, limit 60, on five merge registers in the west channel, 86 um from
       their leaf in the spine); every other check passed, IR, DRC, mutants and levels
       included
   * - 2
     - Placement keeps every buffer of the enable's tree; the tree builder bounds sink slew
       to 80 ps at SS
     - Stopped after the tree: -10.5 ps setup, and the builder's largest slew at a
       register rose from 94.8 to 105.6 ps
   * - 3
     - Placement keeps the enable's tree; after the tree, registers over 50 um from their
       leaf get a copy of it
     - The tree's repair came out different, routing's repair inserted 1,828 buffers in
       the spine against none before, and the detailed router ended with 975
       violations and one open net; stopped
   * - 4
     - Both edits moved after the routing stage's repair (``ENABLE_TREE_BUFFERS``,
       ``LEAF_SPAN``), so that placement, the tree and the repair are attempt 1's
     - Four delay cells made ``BUFx12f`` again, two leaves split (five registers each).
       No router violation; stage -1.1 ps setup, +5.5 ps hold. SIGNOFF PASS

.. code-block:: text

   figures: bench_updates_per_cycle=2 bench_pass_cycles=2 synth_cells=20740 die_area_um2=78320 core_area_um2=75948 cell_area_um2=5715.1 wire_length_um=7.0285e+05 power_mw=348.72 period_ns=0.909 setup_slack_ns=0.011991 hold_slack_ns=0.005009 timed_endpoints=35328 exceptions=16 excepted_endpoints=2412 max_delays_ns=13.409
   SIGNOFF PASS fae_engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup paths at SS are from ``u_merge.stage_slice[1]`` into the export
macro's ``wdata_in`` (+12.0 ps, an estimate, since it ends at an SRAM) and ``exp_ready``
into the ``exp_data`` clock gate's enable (+14.5 ps). The worst hold path at FF is
+5.0 ps.

Own checks
----------

``make grade-check-own`` on the grade's netlists, layouts and sign-off runs:

.. code-block:: text

   PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
   PASS slvt_share: worst 5.2% (at most 28%): final.v 5.2% (705 of 13488); final.v 5.2% (1695 of 32895)
   PASS floorplan_targets slice: 17 of 17 items, utilization 55.0%
   PASS floorplan_targets engine: 17 of 17 items, utilization 92.3%
   PASS ir_sum: worst VSS 2.2% (at most 2.5%): VDD 0.161 + 1.71 = 1.87%, VSS 0.182 + 2.01 = 2.2%
   PASS clock_slew fae_slice.func, fae_slice.shift, fae_engine.func, fae_engine.shift: the SDC sets no clock-path slew limit
   PASS flat_timing func: worst slack setup SS 11.99, hold SS 27.07, hold FF 5.01 ps
   PASS flat_timing shift: worst slack setup SS 9102.99, hold SS 27.07, hold FF 5.01 ps
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 8 chains, longest 387, 260 bits compared
   SCAN PASS: 64 chains, longest 387, 7185 bits compared
   PASS view_compare: 8 arc groups within 5 ps

The clock-slew lines are folded into one here. The routed slice's macro table equals
release 1.3's (``flow/common/macro_table.py`` on both routed DEFs), so the bank map
holds. Against release 1.4 (R32) the workload's power rises from 59.2 to 64.9 mW in a
slice and from 318.8 to 348.7 mW at the top; the macros' figures, scaled by 1.1 for the
clock, account for 5.4 and 28.7 mW of that, and the cells for 0.3 and 1.2 mW. SLVT
stays at 5.2% at each level, against 28% allowed.

Long slice runs on the committed patch
--------------------------------------

R28 ran the long slice bench's ``+pattern=3`` and ``+pattern=2 +close=2`` only on the
first patch of release 1.4. Both were run on the committed ``eco/rtl.patch`` (``make
sim-slice-long LONG_RTL=build/eco/tree/rtl LONG_NAME=eco``), on a loaded machine:

.. list-table::
   :header-rows: 1

   * - Arguments
     - Result
     - Cycles
     - Time
   * - ``+pattern=3``
     - PASS; 19,996 ends of scan in the 20,000 cycles after the credits returned, all
       134,217,748 ends of scan received, none without the overrun flag where it was due
     - 136,418,389
     - 968 s
   * - ``+pattern=2 +close=2``
     - PASS; 134,217,748 ends of scan, 25 flow records, smallest spacing of forced slots
       4,098 ends
     - 134,295,995
     - 1,420 s
