R21 ``make signoff`` from a clean checkout of 8d817b7
=====================================================

A clean clone of commit 8d817b7, the commit that release 1.1 is signed off at, was built
with ``make signoff`` in its own folder (47 minutes on 15 cores, with the continuous
integration's test command running beside it for the first 9). It laid both levels out,
ran the sign-off command on the slice and then on the engine, and ran the own checks.
Both levels end in SIGNOFF PASS, and both runs reproduced the recorded figures of R15
and R20: their ``record`` checks passed with 15 and 17 items. The routed DEFs of both
levels are the same, byte for byte, as those of R15 and R20.

.. code-block:: text

   PASS slice_layout (127 s)
   PASS engine_layout (993 s)
   PASS slice_signoff (289 s)
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_port_to_write_cycles=6 synth_cells=10240 die_area_um2=15147 core_area_um2=6825.1 ...
   SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS engine_signoff (940 s)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=309.43 period_ns=1 setup_slack_ns=0.007585 hold_slack_ns=0.009329 ...
   SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS own_checks (456 s)
   PASS withdrawn_master: fakeram_256x128 in 0 of 33 inputs
   PASS slvt_share: worst 5.4% (at most 28%): final.v 5.4% (711 of 13132); final.v 2.6% (853 of 33180)
   PASS floorplan_targets slice: 17 of 17 items, utilization 54.7%
   PASS floorplan_targets engine: 17 of 17 items, utilization 92.4%
   PASS ir_sum: worst VSS 1.91% (at most 2.5%): VDD 0.141 + 1.5 = 1.64%, VSS 0.142 + 1.77 = 1.91%
   PASS flat_timing func: worst slack setup SS 20.84, hold SS 36.02, hold FF 9.12 ps
   PASS flat_timing shift: worst slack setup SS 9020.84, hold SS 36.02, hold FF 9.12 ps
   PASS view_compare: 8 arc groups within 5 ps
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 8 chains, longest 383, 256 bits compared
   SCAN PASS: 64 chains, longest 383, 7041 bits compared
   signoff: 5 passed, 0 failed

The slice bench measured the port-to-write latency (``bench_port_to_write_cycles``) at 6
cycles, the specification's limit, and the withdrawn ``fakeram_256x128`` is in none of
the 33 inputs of the withdrawn-master check: both levels' synthesized netlists, routed
DEFs, sign-off databases and netlists, and the LEFs of the run-time platform.

The continuous integration's test command, ``make ci``, passed on a second clean clone
of 8d817b7 (10 passed, 0 failed, 525 s).
