R17 Engine on 11.976 um channels
================================

R16's own floorplan check found the channels 12.024 um wide, because ``place_macro`` moves
a slice up to the next multiple of 0.048 um: the north slices went from 95 to 95.04 um
and the south ones from 2 to 2.016 um. At commit 0ae003d the north slices stand at
94.992 um, a grid point, and the channel regions take their bounds from the slices. The
engine was laid out again and signed off with a whole run and ``--record``.

.. code-block:: text

   PASS floorplan_targets engine: 17 of 17 items, utilization 92.2%
   PASS  crossings    7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 2.219 % (at most 2.2), 15.5 mV at u_export_queue.g_ram[1].u_ram.u_macro (214.82, 16.08)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 19 pins over; worst u_pass_through.east_stage[63]$_DFF_P_/D 0.3778 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/*: nothing fails under the pending row fae_engine:clocks:port_skew/*: remove the row

The routes that the move changed also changed the clock tree's leaves in the west
stage region: the port registers now take their clock within 28.7 ps of the mean (60.5 ps
in R15), so the pending row for the port skew was removed, which was the run's only
failure. The slew misses fell from 29 to 19 pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R17
   * - Channel width (um)
     - 12.024
     - 11.976
   * - Setup slack at SS (ps)
     - +6.9
     - +54.2
   * - Hold slack at FF (ps)
     - +9.2
     - +9.8
   * - Port clock skew (ps)
     - 60.5
     - 28.7
   * - Pins over the slew limit at SS
     - 29
     - 19
   * - IR drop VDD, VSS
     - 1.80%, 2.22%
     - 1.80%, 2.22%
   * - Cells after layout
     - 34,292
     - 34,167
   * - Hold buffers
     - 2,934
     - 2,671
