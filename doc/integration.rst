Integration notes
=================

``fae_engine`` is one flow aggregation engine, placed once for each ingress pipeline. It
sits between the flow lookup at its north edge, the parser and the traffic manager at
its west and east edges, and the export DMA and the AHB-Lite fabric at its south edge.
These notes give what the chip team needs to place, connect, time and supply it. The
ports and registers are specified in the Interface specification.

Figures that pass through an SRAM or a register file are estimates, because the kit's
views of these macros have a typical corner only and are used at every corner with a
10% derate. The figures below come from the layouts of runs R09 (engine) and R10
(slice) unless another run is named.

Outline
-------

The engine is a hard block of 430 x 196 um, drawn in R0, with its origin at the
lower-left corner of its outline, and every position in these notes is given in that
frame. Its long axis runs west to east, along the parser bus. The core area runs from
1.944, 1.89 to 428.058, 194.13 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``u_slice0``, ``u_slice1``
     - 2, 104 and 2, 2
     - 182 x 90
     - R0, MX
   * - ``u_slice2``, ``u_slice3``
     - 246, 104 and 246, 2
     - 182 x 90
     - MY, R180
   * - Spine with the top's logic and macros
     - 187, 2
     - 56 x 192
     -
   * - West and east channels
     - 2, 92 and 246, 92
     - 182 x 12
     -

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Setup, hold uncertainty
     - Latency at SS
     - Latency at TT
     - Latency at FF
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - 440 to 513 ps
     - 310 to 362 ps
     - 236 to 280 ps
   * - ``clk_fab``
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - 158 to 176 ps
     - 112 to 124 ps
     - 86 to 95 ps

The two clocks are asynchronous and can come from any source. ``clk_core`` must run
whenever the parser bus carries traffic, including during resets, because the
pass-through has no other clock. The engine builds its own trees, balanced to the
slices' insertion delay, so the chip sees one sink at each clock pin. The latency is the
delay from the clock pin to the engine's registers, earliest and latest, as the timing
views of the R09 layout give it for a rising edge with a 10 ps transition at the pin.
Every port budget below counts from the mean clock arrival at the registers of the
port's clock, so the chip's clock tree must allow for this latency.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers
inside the engine, so their release needs no timing from the chip. The assertion is
bounded to one period of the reset's clock from the pin.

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
export port on a ``clk_core`` edge, loses the records in flight, and leaves the AHB side
and the pass-through running. An AHB reset leaves the core counting and exporting. The
Interface specification, section Resets, gives the full effect of each, with the cycles
after the pin's fall in which a transfer can still complete.

Ports and budgets
-----------------

These are the locked limits. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF. Minimum delays are 0. In the shift mode every port has 3 ns on
either side. Pin positions are the pins' centres on the edge.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Ports
     - Pins
     - Clock
     - Input delay
     - Output delay
   * - North, M5, x 197.8 to 230.8 um
     - ``upd0_*``, ``upd1_*``, ``epoch_tick``
     - 149
     - ``clk_core``
     - 400 ps
     - 400 ps
   * -
     - ``clk_core``, ``rst_core_n``
     - 2
     -
     -
     -
   * - West, M6, y 80.592 to 115.344 um
     - ``pass_in``
     - 544
     - ``clk_core``
     - 450 ps
     -
   * - East, M6, y 80.592 to 115.344 um
     - ``pass_out``
     - 544
     - ``clk_core``
     -
     - 450 ps
   * - South, M5, x 188.1 to 241.9 um
     - ``exp_*``
     - 258
     - ``clk_core``
     - 550 ps
     - 550 ps
   * -
     - ``ahb_*``
     - 86
     - ``clk_fab``
     - 1.0 ns
     - 1.0 ns
   * -
     - ``scan_in``, ``scan_out`` of chains 0 to 62
     - 126
     - ``clk_core``
     - 300 ps
     - 300 ps
   * -
     - ``scan_in[63]``, ``scan_out[63]``
     - 2
     - ``clk_fab``
     - 750 ps
     - 750 ps
   * -
     - ``scan_en``, ``scan_mode``
     - 2
     - both
     - 300 ps, 750 ps
     -
   * -
     - ``clk_fab``, ``rst_fab_n``
     - 2
     -
     -
     -

The lane ready outputs get the lane's 400 ps, because the flow lookup that takes them
adjoins the north edge. The scan budgets are 30% of their clock's period.

Pass-through
------------

``pass_out`` equals ``pass_in`` of two ``clk_core`` cycles earlier, with no other logic.
The two stages have no reset, no clock gate and no scan, so the bus keeps flowing
through resets of either domain and in shift mode. The parser and the traffic manager
must allow for exactly these two cycles.

Bit n of either bus has its pin on the M6 track at y = 80.592 + 0.064 n um, one track a
bit, at the same height on both edges, so the parser and the traffic manager can
abut in bit order. The bus crosses the die on M6 in a band from y = 74 to 122 um that
holds no M8 via stack over the slices, and drops to its stage flops on M7. The first
stage's flops are held in the west channel from x = 1.944 to 81.944 um and the second
stage's in the east channel from x = 348.058 to 428.058 um, both between y = 92.04 and
104.016 um, so each port's 450 ps covers only a short wire.

Scan
----

The engine is full scan, with 64 chains inside one clock domain each. The lengths are
those of the routed netlists of R09, as the project's shift check traced them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Length
   * - 0 to 31
     - ``clk_core``
     - The slices, eight chains each, slice 0 first
     - 383
   * - 32 to 61
     - ``clk_core``
     - The top
     - 216
   * - 62
     - ``clk_core``
     - The top
     - 198
   * - 63
     - ``clk_fab``
     - The AHB slave
     - 332

``scan_mode`` is held high through a whole test and bypasses the reset synchronizers, so
the resets follow their pins. ``scan_en`` high shifts the chains, and both clocks then
run at 100 MHz. In functional use both are held low and ``scan_in`` has no effect. The
pass-through stages and the reset synchronizers are not on the chains. The pass-through
is tested from its own ports.

Power
-----

We assume a flip-chip bump array with a 50 um pitch for each rail. The 36 VDD bumps
stand at x = 15 + 50i and y = 10.5 + 50j um (i = 0 to 8, j = 0 to 3), and the 32 VSS
bumps 25 um away in both directions, at x = 40 + 50i and y = 35.5 + 50j um (i = 0 to 7).
Each bump is a 16 um pad that lands on the M9 straps of its rail beneath it. The
engine's IR drop was analysed with these bumps as its sources.

- M9 carries vertical straps 3.2 um wide, VDD and VSS 2.2 um apart in pairs at a
  10.8 um pitch, over the whole die. They are the engine's supply pins.
- M8 carries horizontal pairs 1.6 um wide and 1.0 um apart at a 5.4 um pitch, except in
  the bus band from y = 74 to 122 um, which has only one pair 0.4 um wide along the
  channels' centre line.
- Via stacks join M8 to the slices' M5 straps and to the M5 straps of the spine and the
  channels, with eight rows of cuts at most.

Static IR drop may reach 2.5% on each rail for the engine and its slices together. The
slices' current flows through the top's grid, so the two drops add, and the budget is
shared as 0.3% for a slice from its M5 pins to its cells and macros and 2.2% for the top
from its bumps to the slices' M5 pins. The chip's own drop up to the bumps comes on top.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (R09)
     - Slice (R10)
     - Sum
   * - VDD
     - 2.28%
     - 0.14%
     - 2.42%
   * - VSS
     - 2.08%
     - 0.14%
     - 2.22%

The engine draws 311.9 mW on the workload (R09), 227 mW of it in the four slices.

Routing layers
--------------

The slices route on M1 to M5 and leave M6 and above to the top. The engine routes its
signals on M1 to M7, and M8 and M9 carry its supplies over the whole die, so it leaves
no layer free. Its abstract blocks M1 to M9 over the outline. The chip reaches the
engine only through the edge pins above and the bumps on its M9 straps, and routes
around it.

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

Hand-off views
--------------

``make handoff`` writes the views of each level from the routed database and the
committed files into ``build/handoff/fae_slice/`` and ``build/handoff/fae_engine/``.
The engine's views are what the chip uses. The slice's views are the ones the top was
closed against, and the chip needs the slice's GDS, netlist and parasitics beside the
engine's, because the engine places the slice four times. Each folder's ``MANIFEST``
gives the commit of the checkout that wrote it and the sum of every file.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``LEVEL.gds``
     - Routed layout with the kit's cell layouts merged. The kit draws no SRAM or
       register file, so each stands as an empty cell named after its master, placed
       and oriented. The engine's holds the slice's own GDS in its four placements
     - The stream after the slice's route stage and the engine's final stage
   * - ``LEVEL.lef``
     - Abstract with the signal pins, the supply pins (M5 straps for the slice, M9
       straps for the engine) and obstructions over the whole outline on M1 to M5 for
       the slice and M1 to M9 for the engine
     - The slice's route stage, and ``flow/common/handoff.tcl`` for the engine
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model of the ``func`` mode at each corner, from extracted parasitics,
       written one corner a session without driving cells at the inputs
     - ``flow/fae_slice/finish.tcl`` and ``flow/fae_engine/views.tcl``
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Routed netlist with the stitched scan chains and the macros as instances, and the
       same with supply connections for LVS
     - ``flow/common/handoff.tcl``
   * - ``LEVEL.spef``
     - Parasitics of the routed layout with couplings. The kit has one set of
       extraction rules, so this one extraction serves SS, TT and FF
     - ``flow/common/handoff.tcl``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The constraints of both modes, as committed in ``constraints/``. They read the
       sign-off command's helper for the mean clock arrival
     - Copied by ``make handoff``
   * - ``LEVEL.layout.sdc``
     - The ``func`` mode as the layout wrote it after its clock tree, with every port
       budget resolved to a number against a named register's clock pin
     - The slice's clock tree stage and the engine's final stage

The chip must not change the layout inside the outline, and only fills the empty SRAM
and register file cells with their drawn layouts under the same names. It must not
re-stitch or reorder the scan chains, whose order the netlist fixes, and must not put the
pass-through stages or the reset synchronizers on a chain.
It must keep the pins where the abstract has them. The timing views already hold the
10% derate of the macros, so the chip must not derate the engine's arcs again for
them. The SPEF and the timing views belong to the layout as handed off and are void
after any change to it.

Slice views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was closed against the slice's timing views, and the project's flat timing
check reads the same paths through the slices' own netlists and parasitics. The
largest differences between the two readings at SS and FF are given here once the
comparison has run on the final layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Largest difference
     - Path
   * - Setup
     - SS
     - not yet measured
     -
   * - Hold
     - SS
     - not yet measured
     -
   * - Hold
     - FF
     - not yet measured
     -

Open items at hand-off
----------------------

The slice is signed off. The engine is not, and these items stand open, with their
figures in ``signoff/pending`` and the runs in ``runs/``.

- The engine's own static drop is 2.28% on VDD (R09), above its 2.2% share, worst at
  the output buffers of ``pass_out`` in the east channel. On VSS it is 2.08%, within
  the share. Both rails stay within 2.5% with the slice's drop added.
- Read flat, the engine misses hold by 29.7 ps at FF and 5.7 ps at SS (R11), at the
  address pins of one key RAM (``u_key_table.g_ram[2]``) and on three scan shift paths
  in the distributor, which the top's repair did not see through the slices' timing
  views.
- The lane registers are gated by the core reset synchronizer's output, which the
  sign-off crossing check does not accept (R09).
- 58 scan-enable pins exceed the 320 ps slew limit at SS, the worst at 629 ps (R09),
  which matters only in scan shift at 100 MHz.
