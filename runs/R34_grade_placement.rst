R34 The 1,100 MHz grade: synthesis, placement and the clock tree
===============================================================

The first synthesis and placement of the 1,100 MHz grade (Design plan, Faster speed
grade) are its decision point: the merge loop, the scanner's epoch increment, the export
port and the pass-through had to show, before routing, whether placement and Vt close
them or an RTL change is needed. The function is release 1.4's (the sources with
``eco/rtl.patch``, built by ``make eco-tree``), with ``clk_core`` at 909 ps, the slice
boundary split at 360 ps outside in both directions, SLVT offered to synthesis (``SYNTH_VT
= L R SL``) and release 1.3's floorplans, scripts and settings. Commands:
``make grade-synth-slice grade-synth-engine grade-place-slice`` and so on, at commit
d0c8f7a with the scripts of that commit, four threads for the slice and eight for the
top.

Figures are setup slack at SS, in ps, with the constraints' derates (5% on cells and
wires, 10% on the SRAMs), scan flops, clock gates and 30 ps of uncertainty in. The
class tables come from ``make grade-path-classes`` (``flow/fae_slice/path_classes.tcl``,
``flow/fae_engine/path_classes.tcl``), which reopens a stage's database, estimates its
wires from the placement and reports the worst path of each class.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Worst slack (synthesis, 10% late derate)
     - Synthesis's estimate with layout
   * - Slice
     - 10,450 (3,092 flops, 20 clock gates, 9 macros)
     - 427 (4.1%)
     - -120.2, ``u_write.write_valid`` through the forwarding compare and the epoch
       distance to ``gen_bin[1].u_merge.clear_bin``
     - met with 2 ps to spare
   * - Top
     - 20,740 (8,359 flops, 57 clock gates, 12 macros and slices)
     - 73 (0.4%)
     - -50.6, ``u_export_queue.skid_valid`` to ``u_export_queue.room``
     - met with 5 ps to spare

At synthesis the slice starts 120 ps short, against the plan's estimate of about 200 ps.
The worst path uses x1 cells at a fan-out of 33, which placement's repair sizes.

Slice
-----

Placement: 7,976 um2 of cells, starting utilization 53.7% (``make
grade-check-floorplan-placed``: 17 of 17 floorplan targets pass). After the tree:
8,174 um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ideal clocks)
     - After the tree
     - Worst path after the tree
   * - Merge sum with forwarding (to ``gen_bin*.u_merge.result``)
     - +65.5
     - +31.2
     - ``gen_bin[1].u_merge.forward_bin`` to ``result[74]``
   * - Merge clear and epoch write
     - +83.7
     - +50.6
     - ``u_write.write_record[4]`` to ``gen_bin[3].u_merge.clear_bin``
   * - Scanner's epoch increment (to ``u_scanner.scan_epoch``)
     - +148.9
     - +37.1
     - input ``epoch_load`` to ``scan_epoch[23]``
   * - Slice inputs, the reset included
     - +73.5
     - +22.3
     - ``rst_core_n`` to ``u_output.gen_entry[3].u_gate.u_icg/ENA``
   * - Slice outputs
     - +101.2
     - +84.8
     - ``u_output.rec_bin[21]`` to ``rec_bin[21]``
   * - Any path
     - +65.5
     - +19.2
     - ``u_scanner.capture_word[0]`` to ``u_scanner.walk_wait[2]``

Top
---

Placement: 69,698 um2 with the slices and macros (92% of the core). The stage's own
report after placement reads -102.3 ps, from ``u_merge.stage_slice[1]`` to the export
macro's ``wdata_in``, before the tree's repair; after the tree the stage reports +1.3 ps
setup and +10.1 ps hold. The class table reopens the clocked database and reads the
input ``exp_ready`` 13 ps worse than the stage did, at -11.8 ps. In the signed-off
layout (R35, attempt 4) the top's worst setup path is +12.0 ps, into the export macro's
write data.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ideal clocks)
     - After the tree
   * - ``exp_ready`` to the skid register
     - +39.3
     - -11.4
   * - ``exp_ready`` to the ``exp_data`` clock gate's enable (``u_export_queue.u_out_gate``)
     - +185.6
     - +4.8
   * - Export outputs
     - +95.7
     - +87.2
   * - ``pass_in`` to the first stage
     - +256.9
     - +46.7
   * - Between the pass-through stages
     - +397.0
     - +323.6
   * - Last stage to ``pass_out``
     - +129.3
     - +77.0
   * - Lanes and ``epoch_tick`` in
     - +180.1
     - +16.1
   * - Lane ready out
     - +150.2
     - +124.4
   * - Into the slices' pins
     - +148.4
     - +79.3
   * - Out of the slices' pins
     - +136.0
     - +57.5

The export gate's enable has the gate's lead over its registers once the tree is built:
+185.6 ps with ideal clocks and +4.8 ps after the tree. It was the top's worst path
(+16.7 ps) in the first sign-off attempt of R35, whose layout was not kept, and it is not
the worst path in the signed-off layout, where the top's worst setup path is +12.0 ps into
the export macro's write data. ``exp_ready`` into the skid register reads -11.4 ps in the
reopened database and +26.3 ps at the first attempt's sign-off.

Decision
--------

Every class closes with placement, sizing and Vt on both levels, so no RTL change was
made: neither the merge sum split at the middle nor the export stage of two output
registers. The export gate was not cloned, since its enable closes without it. Both
levels went on to routing with release 1.3's scripts and settings (R35).
