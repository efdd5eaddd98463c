Integration notes
=================

``fae_engine`` is one flow aggregation engine, placed once for each ingress pipeline. It
sits between the flow lookup at its north edge, the parser and the traffic manager at
its west and east edges, and the export DMA and the AHB-Lite fabric at its south edge.
These notes give what the chip team needs to connect, time and drive it. The ports and
registers are specified in the Interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``clk_fab``
     - 2.5 ns
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous and can come from any source. ``clk_core`` must run
whenever the parser bus carries traffic, including during resets, because the
pass-through has no other clock. The engine builds its own trees and balances them to the
slices' insertion delay, so the chip sees one sink at each clock pin.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers
inside the engine, so their release needs no timing from the chip.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After the release
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Lane ready rises within 300 cycles, after every slice has cleared its records
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles
     - The slave leaves reset two ``clk_fab`` cycles later, and a transfer in that time
       gets wait states

At power-up both resets must be asserted together, with the pins falling within one
``clk_fab`` cycle of each other, each for at least its minimum length while its clock
runs. Either reset may later be applied alone. A core reset closes the lanes and the
export port in the cycle the pin falls and loses records in flight, and it leaves the
AHB side and the pass-through running. An AHB reset leaves the core counting and
exporting. The Interface specification, section Resets, gives the full effect of each.

Port timing
-----------

These are the locked limits. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``upd0_*``, ``upd1_*``, ``epoch_tick``
     - North
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - ``pass_in``
     - West
     - ``clk_core``
     - 450 ps
     -
   * - ``pass_out``
     - East
     - ``clk_core``
     -
     - 450 ps
   * - ``exp_*``
     - South
     - ``clk_core``
     - 550 ps
     - 550 ps
   * - ``ahb_*``
     - South
     - ``clk_fab``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_*``
     - South
     - Chain's clock
     - 30% of the period
     - 30% of the period
   * - Every port, in shift
     -
     -
     - 3 ns
     - 3 ns
   * - ``clk_core``, ``rst_core_n``
     - North
     -
     -
     -
   * - ``clk_fab``, ``rst_fab_n``
     - South
     -
     -
     -

The lane ready outputs get the lane's 400 ps, because the flow lookup that takes them
adjoins the north edge. Pin counts and layers are in the Design plan, section Floorplan.

Pass-through
------------

``pass_out`` equals ``pass_in`` of two ``clk_core`` cycles earlier, with no other logic.
The two stages have no reset, no clock gate and no scan, so the bus keeps flowing
through resets of either domain and in shift mode. The parser and the traffic manager
must allow for exactly these two cycles.

Scan
----

The engine is full scan, with 64 chains of at most 400 flops, each inside one clock
domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 31
     - ``clk_core``
     - The slices, eight chains each, slice 0 first
   * - 32 to 62
     - ``clk_core``
     - The top
   * - 63
     - ``clk_fab``
     - The AHB slave

``scan_mode`` is held high through a whole test and bypasses the reset synchronizers, so
the resets follow their pins. ``scan_en`` high shifts the chains, and both clocks then
run at 100 MHz. In functional use both are held low and ``scan_in`` has no effect. The
pass-through stages and the reset synchronizers are not on the chains. The pass-through
is tested from its own ports.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/fae_slice/`` and
``build/handoff/fae_engine/``. The slice's views are the
timing abstract that the top is closed against. The engine's are what the chip uses. The
Record bank map gives the macro instances of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Routed layout with the kit's cell layouts merged. The kit draws no SRAM, so each
       SRAM stands as its LEF pins, and the engine's GDS holds the slices' own
   * - LEF
     - Abstract with pins, obstructions and supply straps
   * - Liberty
     - Timing model at the SS, TT and FF corners
   * - Netlist
     - Routed Verilog netlist with macros as instances
   * - SPEF
     - Extracted parasitics of the routed layout
   * - SDC
     - Constraints of the ``func`` mode as the layout wrote them after its clock tree,
       with every port budget resolved to a number. The sources of both modes are in
       ``constraints/``

Figures in the Liberty views that rest on the macros are estimates, because the kit's
macro models have a typical corner only and are used with a 10% derate.

Power
-----

The engine routes its signals on M1 to M7 and carries power on M8 and M9. It is analysed
for 1.8% static IR drop from its supply pins to the slices, and each slice for 0.7%
inside it, which adds up to the specification's 2.5%. The chip's own drop up to the
engine's supply pins comes on top of this.

Software
--------

Software drives the engine through the AHB registers and the commands of the Interface
specification.

- Every command goes the same way. Write ``ARG`` and, for a write, ``DATA0`` and
  ``DATA1``, then write ``CMD``, then poll ``STATUS`` until busy is clear, then read the
  response registers. A write to ``CMD``, ``ARG`` or the data registers while busy is
  refused and flagged in ``STATUS``.
- Set ``EPOCH_LEN`` so that an epoch lasts at least 2,048 ``clk_core`` cycles, counting
  the period of ``epoch_tick``. Shorter epochs are legal, but with many flows active
  they lose records, which ``OVR_STATUS`` and ``OVR_COUNT`` report.
- Write ``EPOCH_NOW`` only after a core reset and before the first update. At any other
  time the records' bins become undefined.
- Rewrite a flow's key between epochs. A ``KEY_WRITE`` made after ``EXPORTED`` shows
  epoch E and before epoch E+1 ends labels every record from epoch E+1 on.
- Keep ``exp_ready`` high as much as possible. The export queue holds 64 records, and a
  long stall makes the slices' scans overrun.
- After a reset of the AHB side, poll busy before the first command, because a command
  that was crossing may still be finishing.

Open items at hand-off
----------------------

The slice is signed off. The engine is not, and these items stand open, with their
figures in ``signoff/pending`` and the runs in ``runs/``.

- The engine's own static drop is 2.28% on VDD and 2.08% on VSS at its 50 um bump
  grid, above its 1.8% share, although the two levels added stay within 2.5%.
- Read flat, the engine misses hold by up to 30 ps at FF at one key RAM's address pins,
  which the top's repair did not see through the slices' timing views.
- The lane registers are gated by the core reset synchronizer's output, which the
  sign-off crossing check does not accept.
- 58 scan-enable pins exceed the 320 ps slew limit at SS, which matters only in scan
  shift at 100 MHz.
