R15 Whole sign-off of both levels on the new outline
====================================================

Both levels were signed off with whole runs and ``--record`` on the layouts of commit
302fbbf: the slice of R13 with its output port buffers kept at BUFx6f and its views
extracted as sign-off extracts, and the engine of R14's trial 10 with the staged resets
and the export skid register. The figures are in ``runs/signoff.csv`` (commit 706d4c0).

.. code-block:: text

   SIGNOFF PASS fae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  crossings    7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.060456 ns (at most 0.05), u_pass_through.west_stage[283]$_DFF_P_/CLK at 0.5529, mean 0.4924
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.2207 % (at most 2.2), 15.5 mV at u_export_queue.g_ram[1].u_ram.u_macro (214.82, 16.08)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 29 pins over; worst pass_repeat_east_261/A 0.3907 ns (at most 0.32)
   SIGNOFF FAIL fae_engine (not signed off): 26 passed; failed: ir, clocks; open: electrical

The engine's two failures were new in this run and now stand in ``signoff/pending``
with the slew item, so a repeated run ends open. The VSS drop passed in the layout
trials of R14, whose runs of the layout checks alone estimate power without the bench's
activity; on the workload's 310 mW it is 0.02 points over. The port skew was not among
the checks of those trials.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice R10
     - Slice R15
     - Engine R09
     - Engine R15
   * - Die (um)
     - 182 x 90
     - 187 x 81
     - 430 x 196
     - 440 x 178
   * - Setup slack at SS (ps)
     - +73.5
     - +20.8
     - +24.7
     - +6.9
   * - Hold slack at FF (ps)
     - +3.3
     - +9.1
     - +4.2
     - +9.2
   * - IR drop VDD, VSS
     - 0.14%, 0.14%
     - 0.14%, 0.14%
     - 2.28%, 2.08%
     - 1.80%, 2.22%
   * - Pins over the slew limit at SS
     - 0
     - 0
     - 58
     - 29
   * - Reset crossing
     - pass
     - pass
     - open
     - pass
   * - Cells at synthesis
     - 10,252
     - 10,240
     - 20,091
     - 20,866
   * - Coverage, lines and branches
     - 
     - 100%, 99.1%
     - 98.4%, 94.8%
     - 99.3%, 99.4%
   * - Mutants caught, all and control
     - 
     - 90%, 90%
     - 
     - 93.3%, 80%
   * - Power on the workload
     - 56.8 mW
     - 56.8 mW
     - 
     - 309.7 mW

Cells after layout by class, from ``flow/common/cell_classes.py`` on the routed DEFs. The
engine's 20,866 cells at synthesis become 34,292: the stage flops and their port buffers
(1,088 and 1,346), the bus's drivers and repeaters (1,632), the scan enable's tree (604),
hold buffers (2,934), other repair (4,381), the clock tree (669) and taps (2,252) come on
top of the logic and scan flops.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Engine
   * - Logic
     - 7,023
     - 12,058
   * - Scan flops
     - 3,064
     - 7,263
   * - Other flops (pass-through, synchronizers)
     - 0
     - 1,096
   * - Clock gates
     - 20
     - 57
   * - Clock tree
     - 377
     - 669
   * - Hold buffers
     - 1,311
     - 2,934
   * - Port buffers
     - 297
     - 1,346
   * - Bus drivers and repeaters
     - 0
     - 1,632
   * - Scan enable tree
     - 0
     - 604
   * - Other repair
     - 1,040
     - 4,381
   * - Taps
     - 755
     - 2,252
   * - All but fill and macros
     - 13,887
     - 34,292
