R09 Engine sign-off with its open items
=======================================

The engine's layout was rebuilt at commit fb45101 with the crossing and port entries,
the buffered scan enable at placement, the bank clock leaves in their regions, stacks
of eight rows of cuts and M8 pairs at a 5.4 um pitch. The whole sign-off run, with
``--record``, ended open:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   OPEN  crossings    6 of 7 items passed
           fail reset/rst_core_n: rst_core_n to u_distributor.lane0_steer[0]: stage 1 of 2 ...
   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 58 pins over; worst core_fanout[2]$_DFF_P_/SE 0.6292 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2811 % (at most 1.8), 16 mV at output8623 (332.586, 95.04)
           fail drop/VSS: 2.0779 % (at most 1.8), 14.5 mV at u_export_queue.g_ram[1].u_ram.u_macro (209.82, 16.08)
   SIGNOFF OPEN fae_engine (not signed off): 26 passed; open: crossings, ir, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - R08
     - R09
   * - Setup slack, SS
     - +12.0 ps
     - +24.7 ps
   * - Hold slack, FF
     - +9.1 ps
     - +4.2 ps
   * - IR drop, VDD and VSS
     - 2.57%, 3.06%
     - 2.28%, 2.08%
   * - DRC
     - 908 M6.W.2 markers
     - clean (172 of 860 windows)
   * - Unlisted crossings
     - 1,533
     - 0
   * - Pins over the slew limit at SS
     - 139
     - 58

The console cuts the reset crossing item short. The run's report was not kept, so the
item was produced again by the crossing check alone (``--only crossings``), on the
engine placed at the same commit, with the placed DEF in place of the routed one in a
scratch configuration outside the repository. The whole item, as the report gives it:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n to u_distributor.lane0_steer[0]: stage 1 of 2
   (u_distributor.lane0_steer[0]) must feed one flip-flop of its own clock and nothing
   else, and feeds u_distributor.g_queue[0].u_queue.g_entry[0].data[0],
   u_distributor.g_queue[0].u_queue.g_entry[0].data[10],
   u_distributor.g_queue[0].u_queue.g_entry[0].data[11] and 557 more, rst_core_n to
   u_distributor.lane0_steer[1]: stage 1 of 2 (u_distributor.lane0_steer[1]) must feed
   one flip-flop of its own clock and nothing else, and feeds
   u_distributor.g_queue[1].u_queue.g_entry[0].data[0],
   u_distributor.g_queue[1].u_queue.g_entry[0].data[10],
   u_distributor.g_queue[1].u_queue.g_entry[0].data[11] and 557 more, rst_core_n to
   u_distributor.lane0_steer[2]: stage 1 of 2 (u_distributor.lane0_steer[2]) must feed
   one flip-flop of its own clock and nothing else, and feeds
   u_distributor.g_queue[2].u_queue.g_entry[0].data[0],
   u_distributor.g_queue[2].u_queue.g_entry[0].data[10],
   u_distributor.g_queue[2].u_queue.g_entry[0].data[11] and 557 more and 105 more

The lane registers were reset by the synchronizer's output, which asserts with the pin,
so the raw reset reached functional flops such as the lane's steering register, which
feed the queues. A reset may reach only synchronizer chains. The staged reset of R15,
which asserts on a clock edge, closed the item.

Two fixes were tried after R08 and taken back, each on a report:

- Moving the lane registers off the reset synchronizer's output let the tree of the new
  netlist clock the register files' read enables so that hold repair padded the
  ``exp_ready`` path with six delay cells, and setup ended at -152 ps on
  ``u_export_queue.g_ram[2].u_ram.u_macro/ren_in``. The crossing stays open until that
  read enable no longer depends on ``exp_ready``, which takes a skid register at the
  export port.
- Repairing the scan enable's nets after global route, with the case analysis lifted,
  gave the same hold padding. Its 58 pins stay over the limit.

The IR drop has now been missed by three grids (R08's two and this one). The drop sits
where the top feeds the pass-through's east stage through the narrow M8 pair in the bus
band, and at the register files 25 um from the nearest ground bump. Power on the
workload is 311.9 mW in all, of which the four slices draw 227 mW through their M5
straps.

The bus band's congestion, from the global router's report of this run: of 5,608
tiles over their capacity at the first global route, 4,662 lie in the band between
74 and 122 um (2,762 over the east slices and channel, 1,264 in the spine and 636 in the
west), by at most 10 tracks a tile, against at most 4 outside it. The incremental
routes after repair cleared them, and detailed routing ended with no violation. In the
picture the bus's M7 drops spread well beyond the band over the slices, so the band
alone does not hold the 544 wires and their drops to the stage flops, which sit at the
die's ends.

.. image:: engine_layout.png
   :width: 600
