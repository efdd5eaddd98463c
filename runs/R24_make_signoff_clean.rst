R24 ``make signoff`` from a clean checkout of 30fb2f9
=====================================================

Commit 30fb2f9 adds the engine bench test ``fab_reset_key`` to R23's commit, with
records and documents. A clean clone was built with ``make signoff`` (53 minutes on 15
cores, with ``.ci/run`` beside it for its first 10 minutes, which passed 10 of 10
steps). Both
levels end in SIGNOFF PASS, and this time with the lock compared. Every own check
passes, and the routed DEFs of both levels are again the same, byte for byte, as those
of release 1.1.

.. code-block:: text

   PASS slice_layout (126 s)
   PASS engine_layout (1162 s)
   PASS slice_signoff (341 s)
   figures: bench_port_to_write_cycles=6 synth_cells=10240 die_area_um2=15147 core_area_um2=6825.1
     cell_area_um2=2131.8 wire_length_um=2.0544e+05 power_mw=56.82 period_ns=1 setup_slack_ns=0.020836
     hold_slack_ns=0.009119 timed_endpoints=13932 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS engine_signoff (1056 s)
   figures: bench_updates_per_cycle=2 bench_pass_cycles=2 synth_cells=20866 die_area_um2=78320
     core_area_um2=75948 cell_area_um2=5790.6 wire_length_um=7.4594e+05 power_mw=309.43 period_ns=1
     setup_slack_ns=0.007585 hold_slack_ns=0.009329 timed_endpoints=35328 exceptions=16
     excepted_endpoints=2412 max_delays_ns=13.5
   SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS own_checks (500 s)
   PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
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

The port skew, slew, withdrawn-master and mutant figures are those of R23, item for
item, and the survivors of the mutant check are the same eleven, with the reasons that
R23 gives. The worst setup paths at SS and the workload's rate, from the sign-off
report and the bench's log:

.. code-block:: text

   fae_slice  setup/func/SS  0.020836 ns (at least 0), u_scanner.scan_epoch[0]$_SDFFE_PP0P_/QN to u_scanner.scan_epoch[23]$_SDFFE_PP0P_/D
   fae_engine setup/func/SS  0.007585 ns (at least 0), exp_ready to u_export_queue.skid_data[173]$_DFFE_PP_/D
   fae_engine workload       FIGURE updates_per_cycle 2.000

The routed DEFs give the outline and the macros: the slice is 187 x 81 um with eight
``fakeram_256x64`` and one ``fakeram7_256x32``, and the engine is 440 x 178 um with the
four slices, four ``fakeram_256x64`` and four ``fakeregfile_64x64``, 44 macros in all.
The slices stand at y = 2.016 and 94.992 um, so the channel between them is 11.976 um.

Coverage
--------

``fab_reset_key`` starts key writes and reads at the first or second ``clk_fab`` edge
after the AHB reset pin falls, while one slice exports alone, so that the command's
request falls while the key access still waits for its macro. The merge takes a slice's
key macro at most every other cycle, so the request must stay high over only two
``clk_core`` edges, and the test picks the ``clk_fab`` edge that gives that. It checks
that a cut key write leaves the old or the new key and nothing else, that a cut key read
leaves the old response or the key, that the slave's registers read their reset values,
and that the export stream and a later key access are still right. In 32 tries with seed
1, 17 of the 24 cut writes took effect and 7 were dropped. A scratch copy of the command
unit that writes half a key after the request falls fails the test, and passes the three
other AHB reset tests. The run that holds the test takes 1.3 s in the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Coverage
     - R23
     - R24
   * - Engine lines
     - 99.26% (670 of 675)
     - 100% (675 of 675)
   * - Engine branches
     - 99.39% (327 of 329)
     - 100% (329 of 329)
   * - Slice lines
     - 100%
     - 100%
   * - Slice branches
     - 99.08% (108 of 109)
     - 99.08% (108 of 109)

The slice's one uncovered branch is the byte sum's saturation in
``rtl/fae_slice_merge.v`` (line 63), which needs about 2^32 updates to one flow in one
epoch. The engine's configuration excludes the same point with that reason, and the
slice's does not, so the slice reports it.

Two weaknesses of the new test are left. Removing the branch of line 103 alone (the
dropped key access) is caught by no test, because the next command recovers the unit and
only a spare read of the key macro shows. The ``cancelled`` flag of line 127 matters
only when a new request arrives before a cut record read returns, which the minimum AHB
reset of four ``clk_fab`` cycles does not allow, so the test reaches that branch without
checking its effect.

Slice views against flat timing
-------------------------------

The own check ``view_compare`` times every port arc of the slice through its timing
views and through its routed netlist with sign-off's parasitics. Before commit ceaefb2
the views were written on the layout tool's own extraction, and their port arcs were 23
to 39 ps late at SS and 13 to 18 ps at FF (from the comparison recorded with that
commit).
In this run:

.. code-block:: text

   corner arc                     arcs  view - flat      view      flat  pin
   FF     setup                    126         0.34     38.67     38.33  epoch_value[1]
   FF     hold                     126        -0.13    142.70    142.83  in_packets[3]
   FF     clock_to_output_max      186         0.37    391.68    391.31  rec_bin[54]
   FF     clock_to_output_min      186        -0.57    346.61    347.18  rec_bin[24]
   SS     setup                    126         0.43     66.65     66.22  epoch_value[0]
   SS     hold                     126        -0.22    175.96    176.18  in_latency[13]
   SS     clock_to_output_max      186         1.05    736.39    735.34  scan_out[1]
   SS     clock_to_output_min      186        -0.68    652.35    653.03  scan_out[0]
