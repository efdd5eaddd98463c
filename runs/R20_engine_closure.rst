R20 Engine closure: bus slew and VSS drop
=========================================

R17 left the engine open on two items: 19 pins over the 320 ps slew limit at SS after
routing, and 2.22% of VSS drop against the top's 2.2% share. Both were traced to their
cause and mended in two commits, c033d17 (the M9 grid) and 2f7161b (the bus), and the
engine's whole sign-off run at 2f7161b, with ``--record``, ends in SIGNOFF PASS. The
slice is unchanged since R15.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   figures: ... power_mw=309.43 period_ns=1 setup_slack_ns=0.007585 hold_slack_ns=0.009329 ...
   SIGNOFF PASS fae_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

VSS drop
--------

The worst point was the export queue's register file ``u_export_queue.g_ram[1]``, 25 um
from the nearest ground bump. Across that distance the current runs on M8 alone, since
M9 is vertical and only straps that meet a bump take current from it. With M9 pairs at a
10.8 um pitch, the bumps' 50 um pitch fell on the straps at a different phase at each
column, and most 16 um pads covered one strap of their rail. The straps now stand at a
10.0 um pitch, with each rail's straps 5 um to either side of its bumps' centres, so that
every pad lands on two straps of its rail; the bump sources were written again from the
routed DEF. Width (3.2 um) and the M8 grid are unchanged.

Bus slew
--------

The router ran the bus wires along the channels on M2 and M4, which are free there and
cost no vias: up to 155 um of M2 on one bit, at four times M6's resistance a micron. Each
attempt below changed one cause and was judged on the routed layout, by the layout
flow's own extraction (within 7 ps of sign-off's slews on the same pins) or by a
sign-off run of the layout checks alone. T1 to T10 are trials in scratch folders; only
what the last row names was committed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - Bus nets held to M6 and M7 (``set_net_routing -layers``), R17 placement
     - Router left 57,140 violations after its first pass, on M6, M7 and V6 at the
       repeater regions, where legalizing had put each region's 544 repeaters in 15 um
   * - T2
     - T1 with each region's repeaters spread over its rows and length
     - Routed clean; 28 pins over at SS, worst 384 ps at a second-stage input; the
       inverters behind the second stage stood west of its region and their wires took
       about 200 of the bus's M6 tracks there (sign-off, layout checks only)
   * - T3
     - T2 with those inverters and buffers joined to the stage's region
     - 23 pins over, worst 407 ps; stretches from far-west drivers to repeaters at the
       region's east end ran 250 um (sign-off, layout checks only)
   * - T4
     - T3 with global-route estimates from the extraction rules
     - 97 pins over: repair buffered many nets and was taken back at the bus for lack of
       rows (flow's extraction)
   * - T5
     - Repeater columns ordered by the point a third of the way along each bit's
       crossing, rows by the height of its pin, with T4's estimates
     - 19 pins over, all on the spine crossing, worst 357 ps (flow's extraction)
   * - T6
     - T5 without T4's estimates
     - 8 pins over, 4 on the spine crossing, worst 336 ps; the crossing climbs up to
       70 um above and below the band, because the spine's own wiring takes most of
       its M6 (flow's extraction)
   * - T7
     - Repair on T6's routed database (``repair_routed_timing``)
     - It buffered 2,498 nets for sharper edges into the slices and left 27,000 router
       violations after four passes; stopped and dropped
   * - T8
     - T5 with a third repeater for each bit in the spine's middle, between the key
       macros, in one column across the band
     - Routed clean, 0 pins over, setup +24.4 ps, hold +10.0 ps (flow's extraction)
   * - T9
     - T8 without T4's estimates
     - Setup -16.6 ps and 4 repair cells over the slew limit
   * - T10
     - T8 with the channel repeater regions moved 30 um outward
     - The router left 4,722 violations in the spine below the key macros; with the
       spine's column moved 11 um up it routed clean, but 11 scan and merge pins were
       over the limit
   * - Committed
     - T8 (commit 2f7161b), laid out again by ``make``: the same DEF, byte for byte
     - SIGNOFF PASS, worst slew 314.7 ps at ``u_pass_through.east_stage[267]/D``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R20
   * - Pins over the slew limit at SS (worst)
     - 19 (378 ps)
     - 0 (314.7 ps)
   * - IR drop VDD, VSS
     - 1.80%, 2.22%
     - 1.50%, 1.77%
   * - Setup slack at SS (ps)
     - +54.2
     - +7.6, at ``exp_ready`` into the export skid register
   * - Hold slack at FF (ps)
     - +9.8
     - +9.3
   * - Port clock skew, ``clk_core`` (ps)
     - 28.7
     - 28.2
   * - Power on the workload (mW)
     - 309.6
     - 309.4
   * - Wire length (um)
     - 773,824
     - 745,937
   * - Cell area (um2)
     - 5,626
     - 5,791

Cells after layout by class (``flow/common/cell_classes.py`` on the routed DEF), fill and
the 12 macros and slices left out:

.. list-table::
   :header-rows: 1

   * - Class
     - R17
     - R20
   * - Logic
     - 12,162
     - 12,085
   * - Scan flops
     - 7,263
     - 7,263
   * - Other flops
     - 1,096
     - 1,096
   * - Clock tree
     - 659
     - 739
   * - Clock gates
     - 57
     - 57
   * - Hold buffers
     - 2,671
     - 3,007
   * - Other repair
     - 4,422
     - 4,818
   * - Port buffers
     - 1,343
     - 1,343
   * - Scan enable tree
     - 610
     - 596
   * - Bus drivers and repeaters
     - 1,632
     - 2,176
   * - Taps
     - 2,252
     - 2,252
   * - Total
     - 34,167
     - 35,432

The worst slew now lies 5.3 ps under the limit and the worst setup slack is 7.6 ps; both
are thin, and both are on paths that the port budgets and the bus's stretches fix, not on
repairable logic.
