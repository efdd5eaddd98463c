R18 ``make signoff`` from a clean checkout of abb4c5f
=====================================================

A clean clone of commit abb4c5f, the commit that release 1.0 is signed off at, was built
with ``make signoff`` in its own folder (28 minutes on 15 cores). It laid both levels
out, ran the sign-off command on the slice and then on the engine, and ran the own
checks. Both sign-off runs reproduced the recorded figures of R15 and R17: their
``record`` checks passed with 15 and 17 items.

.. code-block:: text

   PASS slice_layout (82 s)
   PASS engine_layout (226 s)
   PASS slice_signoff (280 s)
   figures: bench_port_to_write_cycles=6 synth_cells=10240 die_area_um2=15147 core_area_um2=6825.1 ...
   SIGNOFF PASS fae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS engine_signoff (758 s)
   figures: bench_updates_per_cycle=2 bench_pass_cycles=2 synth_cells=20866 die_area_um2=78320 ...
   SIGNOFF OPEN fae_engine (not signed off): 27 passed; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS own_checks (344 s)
   PASS withdrawn_master: fakeram_256x128 in 0 of 33 inputs
   PASS slvt_share: worst 7.7% (at most 28%): final.v 5.4% (711 of 13132); final.v 7.7% (2448 of 31915)
   PASS floorplan_targets slice: 17 of 17 items, utilization 54.7%
   PASS floorplan_targets engine: 17 of 17 items, utilization 92.2%
   PASS ir_sum: worst VSS 2.36% (at most 2.5%): VDD 0.141 + 1.8 = 1.94%, VSS 0.142 + 2.22 = 2.36%
   PASS clock_slew fae_engine.shift: the SDC sets no clock-path slew limit
   PASS flat_timing func: worst slack setup SS 20.84, hold SS 35.93, hold FF 9.12 ps
   PASS flat_timing shift: worst slack setup SS 9020.84, hold SS 35.93, hold FF 9.12 ps
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 8 chains, longest 383, 256 bits compared
   SCAN PASS: 64 chains, longest 383, 7041 bits compared
   PASS view_compare: 8 arc groups within 5 ps

The slice bench measured the port-to-write latency (``bench_port_to_write_cycles``) at 6
cycles, the specification's limit, and the withdrawn ``fakeram_256x128`` is in none of
the 33 inputs of the withdrawn-master check: both levels' synthesized netlists, routed
DEFs, sign-off databases and netlists, and the LEFs of the run-time platform.

The engine stays open on the two items of ``signoff/pending``: 19 pins over the slew
limit at SS and the VSS drop of 2.22% against the top's 2.2% share. Every own check
passes. The floorplan check reports the routed slice's utilization (54.7%, with the
tree and repair); the 53% at the start of placement is judged on the placed slice
(53.3%, ``check-floorplan-placed`` in CI, R13). The lock check has nothing to compare
outside the project's folder and is reported as not applicable; the runs of R15 and R17
in the project's folder passed it.
