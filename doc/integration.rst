Integration notes
=================

``fae_engine`` is one flow aggregation engine, placed once for each ingress pipeline. It
sits between the flow lookup at its north edge, the parser and the traffic manager at
its west and east edges, and the export DMA and the AHB-Lite fabric at its south edge.
These notes give what the chip team needs to place, connect, time and supply it. The
ports and registers are specified in the Interface specification.

Release 1.4 changes only the slice, by a functional ECO of release 1.3's routed slice
that adds the dormancy walk (Design plan, Dormancy walk). Its pins, outline, abstract
LEF and macro places are release 1.3's, and the engine's routed layout is release 1.3's
own, so floorplan, pins, supply and routing below hold for both releases. What changes
for the chip is the slice's GDS, netlist and timing views inside the engine, the
engine's GDS and timing views, and the behaviour stated in the Interface specification:
a forced dormancy check may take one update slot of a slice in 4,096 cycles when scans
are abandoned, and at most 2^27 - ``BINS`` ended epochs may wait for export. Release 1.4
is not signed off: its ECO's size goals and the top's control mutants stay open (Open
items at hand-off).

Release 1.5 is a faster grade of the same engine, for chips whose ingress pipelines run
``clk_core`` at 1,100 MHz (Design plan, Faster speed grade). It has release 1.4's
function, ports and cycle behaviour, laid out afresh with release 1.3's outline, macro
places, pins, channels and grid, so floorplan, pins, supply and routing below hold for
it too. Its databases are its own (``build/g1100``, section 1,100 MHz grade below), and a
chip takes either the 1.0 GHz engine of release 1.3 or 1.4 or the 1,100 MHz engine of
release 1.5, never a mix of their slices and tops.

Figures that pass through an SRAM or a register file are estimates, because the kit's
views of these macros have a typical corner only and are used at every corner with a
10% derate. Every release was laid out again with the repairs of R47 (R48, commit 27b9ad6),
and releases 1.3, 1.5, 1.6 and 1.7 are signed off in the clean run R51 (commit e85683c). The repairs change no port, budget, outline, macro or pin place,
channel or grid, so the floorplan, pins, supply and constraints below hold as written.
Figures of timing, latency and power below that name no other run come from release
1.3's layouts before the repairs (R15, R20 and R26). The sign-off figures of each release
after the repairs, which differ from them by a few picoseconds and milliwatts, are in the
release notes.

Outline
-------

The engine is a hard block of 440 x 178 um, drawn in R0, with its origin at the
lower-left corner of its outline, and every position in these notes is given in that
frame. Its long axis runs west to east, along the parser bus. The outline follows from
the slice of 187 x 81 um. Across the die, two slices, the 56 um spine, the 3 um gaps
beside it and 2 um margins make 2 + 187 + 3 + 56 + 3 + 187 + 2 = 440 um, and down it two
slices, the 12 um channel and the margins make 2 + 81 + 12 + 81 + 2 = 178 um. The core
area runs from 1.944, 1.89 to 438.048, 176.04 um, on whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``u_slice0``, north-west
     - 2, 94.992
     - 187 x 81
     - R0
   * - ``u_slice1``, south-west
     - 2, 2.016
     - 187 x 81
     - MX
   * - ``u_slice2``, north-east
     - 251, 94.992
     - 187 x 81
     - MY
   * - ``u_slice3``, south-east
     - 251, 2.016
     - 187 x 81
     - R180
   * - Spine with the top's logic and macros
     - 192, 2
     - 56 x 174
     -
   * - West and east channels
     - 2, 83.016 and 251, 83.016
     - 187 x 11.976
     -

The orientations put every slice's macro row on a die edge and every slice's ports on
the spine.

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
     - 479 to 549 ps
     - 341 to 399 ps
     - 260 to 313 ps
   * - ``clk_fab``
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - 152 to 168 ps
     - 108 to 119 ps
     - 82 to 91 ps

The two clocks are asynchronous and can come from any source. ``clk_core`` must run
whenever the parser bus carries traffic, including during resets, because the
pass-through has no other clock. The engine builds its own trees, balanced to the
slices' insertion delay, so the chip sees one sink at each clock pin. The latency is the
delay from the clock pin to the engine's registers, earliest and latest, as the engine's
timing views of the R20 layout give it for a rising edge with a 10 ps transition at the
pin. The slice's own views give 341 to 379 ps at SS, 243 to 270 ps at TT and 185 to
208 ps at FF from its ``clk_core`` pin under the same conditions.

Every port budget below counts from the mean clock arrival at the registers of the
port's clock, so the chip's clock tree must allow for this latency. With the input
driver at the pin, the sign-off run of R20 reads the mean arrival at SS as 522 ps for
``clk_core`` and 195 ps for ``clk_fab``.

Resets
------

Both resets are active low. Each pin passes through a synchronizer and two register
stages inside the engine, so it may fall and rise at any time and needs no timing from
the chip. The ports respond on clock edges counted from the pin, as the Interface
specification gives edge by edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After the fall
     - After the release
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Lane ready and ``exp_valid`` are low from the third ``clk_core`` edge
     - Lane ready rises within 300 cycles, after every slice has cleared its records
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles
     - The slave's registers are cleared at the third ``clk_fab`` edge
     - The slave runs from the fourth ``clk_fab`` edge. A transfer taken in reset
       waits with ``ahb_hreadyout`` low and is then served

At power-up both resets must be asserted for at least their minimum lengths while their
clocks run, with ``rst_core_n`` falling no earlier than ``rst_fab_n`` and within one
``clk_fab`` cycle after it. The bus must give ``ahb_hready`` high while the slave is in
reset at power-up, as an AHB-Lite multiplexer does. Either reset may later be applied
alone. A core reset closes
the lanes and the export port on a ``clk_core`` edge, loses the records in flight, and
leaves the AHB side and the pass-through running. An AHB reset leaves the core counting
and exporting, and no AHB transfer completes unserved. The Interface specification,
section Resets, gives the full effect of each.

Ports and budgets
-----------------

These are the locked limits. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF. Minimum delays are 0. In the shift mode every port has 3 ns on
either side. Pin positions are the pins' centres on the edge, as the routed layout has
them. The north edge holds 151 pins and the south edge 476, all over the spine.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Ports
     - Pins
     - Clock
     - Input delay
     - Output delay
   * - North, M5, x 193.068 to 245.676 um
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
   * - West, M6, y 71.632 to 106.384 um
     - ``pass_in``
     - 544
     - ``clk_core``
     - 450 ps
     -
   * - East, M6, y 71.632 to 106.384 um
     - ``pass_out``
     - 544
     - ``clk_core``
     -
     - 450 ps
   * - South, M5, x 193.068 to 246.924 um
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

1,100 MHz grade
---------------

Release 1.5 is the engine for ``clk_core`` at 1,100 MHz. It has release 1.4's ports,
function and cycle counts, and release 1.3's outline, pins, macro places, channels and
supply grid, so every section above holds for it but for what follows. Its databases
and views come from ``build/g1100``, and ``make grade-handoff`` writes its views into
``build/g1100/handoff/fae_slice/`` and ``build/g1100/handoff/fae_engine/`` in the form
of the next section. Which database serves which chip:

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Release
     - Slice
     - Top
     - Sign-off configurations
   * - 1.0 GHz, without the dormancy walk
     - 1.3
     - ``build/fae_slice/pnr``
     - ``build/fae_engine/pnr``
     - ``fae_slice``, ``fae_engine``: SIGNOFF PASS (R51)
   * - 1.0 GHz, with the walk
     - 1.4
     - ``build/eco/fae_slice/pnr`` (ECO of 1.3's slice)
     - 1.3's, merged with the ECO's slice
     - ``fae_slice_eco``, ``fae_engine_eco``: OPEN on the ECO's size goals (R51)
   * - 1,100 MHz, with the walk
     - 1.5
     - ``build/g1100/fae_slice/pnr``
     - ``build/g1100/fae_engine/pnr``
     - ``fae_slice_1100``, ``fae_engine_1100``: SIGNOFF PASS (R51)
   * - 1.0 GHz, with the walk, fewer SRAM accesses and gated macro clocks
     - 1.6
     - ``build/lp/fae_slice/pnr``
     - ``build/lp/fae_engine/pnr``
     - ``fae_slice_lp``, ``fae_engine_lp``: SIGNOFF PASS (R51)

A chip at 1.0 GHz that needs the dormancy walk takes release 1.6, and a chip at 1,100 MHz
takes release 1.5. Release 1.4 stays for reference, since its ECO is open on its size
goals.

A grade's slice and top go together. The 1,100 MHz slice is a new layout, whose
netlist, GDS and timing views differ from the 1.0 GHz slice's, though its abstract has
the same pins.

What the grade changes for the chip:

- ``clk_core`` has a period of 909 ps in the functional mode, with the same uncertainty
  of 30 ps for setup and 8 ps for hold. ``clk_fab`` stays at 2.5 ns and both clocks at
  10 ns in the shift mode. The sign-off run of R35 reads the mean arrival at the
  registers at SS as 503 ps for ``clk_core`` and 199 ps for ``clk_fab``.
- The port delays outside the engine are the requirements' own, unscaled: 400 ps at the
  lanes, ``epoch_tick`` and lane ready, 450 ps at the pass-through, 550 ps at the export
  port and 1.0 ns at the AHB ports. The engine's own share at each port is 91 ps
  smaller than at 1.0 GHz. The scan budgets of chains 0 to 62 and of ``scan_en`` and
  ``scan_mode`` on ``clk_core`` are 272.7 ps, 30% of the period.
- The assertion of ``rst_core_n`` and both crossing bounds between the clocks are one
  ``clk_core`` period, 909 ps. ``rst_fab_n`` keeps 2.5 ns. The minimum reset lengths
  are the same counts of edges, so 8 ``clk_core`` cycles are 7.3 ns.
- Inside the engine the slice boundary is split at 360 ps outside the slice in both
  directions, in place of 450 ps, which leaves the slice 519 ps and the top about
  225 ps. The slice's timing views hold that split; a chip that reads the slice's views
  must read the grade's own.
- Power scales with the clock. The macros' figures for static IR drop are 1.1 times
  the requirements' (3.85 mW for each ``fakeram_256x64``, 2.2 mW for each
  ``fakeram7_256x32``, 2.75 mW for each ``fakeregfile_64x64``), and the worst drop is
  VSS at 0.18% in a slice and 2.01% at the top, 2.2% together against 2.5%. The
  workload's power is 348.7 mW at the top and 64.9 mW in a slice, against 318.8 and
  59.2 mW in release 1.4.
- The grade's thinnest margins are the top's worst setup slack, 12.0 ps at SS into the
  export macro's write data (an estimate, since the path ends at an SRAM), the port
  clock arrival, 39.9 ps against 45.5 ps at the pass-through's first stage, and the
  top's worst hold slack, 5.0 ps at FF.

Release 1.6
-----------

Release 1.6 is the engine for ``clk_core`` at 1.0 GHz with the dormancy walk. It has
release 1.4's ports, function and cycle counts and release 1.3's constraints, outline,
pins, macro places, channels and supply grid, so every section above holds for it but for
what follows. Its databases and views come from ``build/lp``, and ``make lp-handoff``
writes its views into ``build/lp/handoff/fae_slice/`` and ``build/lp/handoff/fae_engine/``
in the form of the section on hand-off views.

- Every SRAM clock pin is driven by a clock gate of its own (``ICGx1``), placed beside
  the pin, whose enable is the macro's enable: the bin and epoch macros in each slice, the
  four key macros, and the write and read clocks of each export register file. The gates'
  test enable is ``scan_en``, which opens every gate in shift mode. A chip that fills the
  empty SRAM cells with compiled SRAMs must keep the gates. Its SRAMs then see a clock
  edge only in a cycle that accesses them, so each SRAM must take a clock that stops for
  any number of cycles, as compiled SRAMs do.
- The Interface specification (Memory accesses) states which macros each operation
  enables. ``exp_ready`` reaches no macro enable or gate.
- Power on the workloads, at TT on the kit's typical-only SRAM views: 42.81 mW in a slice
  on its bench's run ``scan_full`` and 231.54 mW for the engine on ``workload``, against
  59.89 and 321.70 mW for release 1.4 on the same runs (R38, R40). The static IR drop is
  VDD 0.10% + 1.13% and VSS 0.10% + 1.33%, 1.43% together against 2.5%.
- Its thinnest margins are the slice's worst setup slack, 23.9 ps at SS from
  ``rst_core_n``, and the top's worst hold slack, 9.8 ps at FF.

Release 1.7
-----------

Release 1.7 is a derivative for chips whose collector drains the export stream every
epoch and needs three epochs of history: release 1.6's function at ``BINS`` = 3 in a
smaller outline, at 1.0 GHz. A chip takes 1.6 for four bins at 1.0 GHz, 1.5 for
1,100 MHz, or 1.7 for three bins at 1.0 GHz in the smaller outline, and never mixes one
release's slices with another's top. Release 1.7's ports, clocks, modes, constraints,
port budgets, pin sides and layers, supply scheme and cycle counts are release 1.6's, so
every section above holds for it but for what follows. Its databases and views come from
``build/3bin``, and ``make 3bin-handoff`` writes them into ``build/3bin/handoff/`` in the
form of the section on hand-off views.

- The engine is 353.696 x 184 um (65,080 um2) and a slice 143.848 x 84 um. The slices
  stand at x = 2 and 207.848 um, the north ones at y = 97.968 um and the south ones at
  2.040 um, and the channels are 11.928 um. The spine runs from x = 148.848 to 204.848 um,
  and the pins of the north and south edges stand over it, from x = 149.848 to
  203.848 um. The bus pins keep their M6 tracks, centred on the die's new mid-height of
  92 um. The core runs from 1.944, 1.89 to 351.702, 181.98 um.
- The bumps keep the 50 um grid of each rail from the same origins (VDD at 14.744, 10.5 um
  and VSS at 39.744, 35.5 um), so the die carries 28 VDD and 21 VSS pads in place of 36
  and 24. The M9 straps keep their 10 um pitch under them.
- At the ports, a record holds three bins, a ``RECORD_READ`` with offset 3 or more returns
  zeros, a scan of epoch E is abandoned when E+3 opens, and at most 2^27 - 3 ended epochs
  may wait for export (Interface specification, Three-bin derivative). The minimum epoch
  for lossless export stays 2,048 cycles.
- Each slice holds six bin macros and the epoch macro, 28 in the slices and 36 in the
  engine, each clock pin behind its own gate as in release 1.6. The Record bank map gives
  the three pairs.

Pass-through
------------

``pass_out`` equals ``pass_in`` of two ``clk_core`` cycles earlier, with no other logic.
The two stages have no reset, no clock gate and no scan, so the bus keeps flowing
through resets of either domain and in shift mode. The parser and the traffic manager
must allow for exactly these two cycles.

Bit n of either bus has its pin on the M6 track at y = 71.632 + 0.064 n um, one track a
bit, at the same height on both edges and centred on the die's mid-height, so the
parser and the traffic manager can abut in bit order. The bus crosses the die on M6 in a
band from y = 65 to 113 um that holds no M8 strap over the slices, so no via stack blocks
M6 there, and it drops to its stage flops and repeaters on M7; its wires are held to M6
and M7 but for their ways into pins. Each stage and each channel repeater is held in a
placement region of the channels, all between y = 83.016 and 94.992 um, and a third
repeater of each bit stands in the spine's middle, between the key macros, in one column
from y = 65 to 113 um.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Holds
   * - ``pass_west``
     - 1.944 to 81.944
     - First stage, ``pass_in`` port buffers, a ``BUFx12f`` driver for each bit
   * - ``pass_repeat_west``
     - 128 to 188
     - West repeater of each bit
   * - (spine, no region)
     - about 219.5
     - Middle repeater of each bit
   * - ``pass_repeat_east``
     - 252 to 312
     - East repeater of each bit
   * - ``pass_east``
     - 358.048 to 438.048
     - Second stage, ``pass_out`` port buffers, and the buffers and inverters between them

Each port's 450 ps then covers a wire of at most 80 um, and the cycle between the stages
carries the crossing of the die in four stretches of about 150 um or less.

Scan
----

The engine is full scan, with 64 chains inside one clock domain each. The slices' lengths
are those of the routed slice, and the top's those that its stitching wrote after
placement in R20. The top's flops are stitched by clock gate and then by place, and no
chain of the top changes gate more than four times.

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
     - 224
   * - 62
     - ``clk_core``
     - The top
     - 209
   * - 63
     - ``clk_fab``
     - The AHB slave
     - 334

``scan_mode`` is held high through a whole test and bypasses the reset synchronizers, so
the resets follow their pins. ``scan_en`` high shifts the chains, and both clocks then
run at 100 MHz. In functional use both are held low and ``scan_in`` has no effect. The
pass-through stages and the reset synchronizers are not on the chains. The pass-through
is tested from its own ports. ``scan_en`` reaches the four slices' pins and the top's
7,263 scan flops and their clock gates through a buffer tree of the top's own, built
from the port and kept from later repair.

Power
-----

We assume a flip-chip bump array with a 50 um pitch for each rail, VSS offset from VDD by
25 um in x and y. The 36 VDD bumps stand at x = 14.744 + 50i and y = 10.5 + 50j um
(i = 0 to 8, j = 0 to 3), and the 24 VSS bumps at x = 39.744 + 50i and y = 35.5 + 50j um
(i = 0 to 7, j = 0 to 2). Each bump is a 16 um pad that lands on every M9 strap of its
rail wholly beneath it. The engine's IR drop was analysed with these bumps as its
sources, as ``signoff/fae_engine.toml`` lists them.

- M9 carries vertical straps 3.2 um wide, VDD and VSS alternating every 5.0 um (pairs at
  a 10.0 um pitch) over the whole die, with VDD straps centred at x = 9.744 + 10k um and
  VSS straps at x = 14.744 + 10k um. The pitch divides the bumps' 50 um, so every bump's
  pad lands on two straps of its rail, 5 um to either side of its centre. They are the
  engine's supply pins.
- M8 carries horizontal pairs 2.0 um wide and 1.0 um apart at a 6.0 um pitch outside the
  bus band from y = 65 to 113 um.
- Inside the band one M8 pair runs along the channels across the die, centred at
  y = 88.004 um (1.0 um below the channels' centre line), with stacks onto every M5 strap
  of the channels and the spine, because the slices' M5 pins stop short of their outline
  and the channels' straps cannot meet them. Two more pairs cross the spine at the band's
  edges, centred at y = 67.504 and 107.004 um, and reach 3 um over the slices' inner
  edges to meet the M9 straps there. They feed the lower key macros, which stand mostly
  in the band. The lower pair stands below the bus's tracks (y = 71.632 to 106.384 um),
  and the upper pair's lower strap overlaps their top 1.9 um.
- The spine and channel rows have M1 and M2 rails and M5 straps in the slices' own
  pattern, with a second set of M5 straps at half the pitch between them, so the macros'
  M4 pins reach an M5 strap in half the way.
- Via stacks join M8 to the slices' M5 straps and to the top's M5 straps, with eight rows
  of cuts at most.

Static IR drop may reach 2.5% on each rail for the engine and its slices together. The
slices' current flows through the top's grid, so the two drops add, and the budget is
shared as 0.3% for a slice from its M5 pins to its cells and macros and 2.2% for the top
from its bumps to the slices' M5 pins. The chip's own drop up to the bumps comes on top.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (R20)
     - Slice (R15)
     - Sum
   * - VDD
     - 1.50%
     - 0.14%
     - 1.64%
   * - VSS
     - 1.77%
     - 0.14%
     - 1.91%

The top's worst drops are at the slices' M5 pins nearest the die's east and west edges,
on VDD at ``u_slice2`` and on VSS at ``u_slice3``, and the slice's at its bin macros. The
engine draws 309.4 mW on the workload at TT (R20), 227 mW of it in the four slices, each
counted with the 56.8 mW of the slice's own run. In releases 1.3 to 1.5 a slice's figure
comes from its bench's first run, ``+test=latency,back_to_back``, which is mostly idle,
and the engine's from ``+test=workload`` with each slice at that figure. Release 1.6
measures its slice on the full-rate run ``+test=scan_full`` (42.81 mW) and its engine on
``+test=workload`` (231.54 mW).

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
- Keep ``exp_ready`` high as much as possible. The export queue holds 64 records and its
  port stage three more, and a long stall makes the slices' scans overrun. Commands,
  record reads included, still complete while it is low, so ``OVR_STATUS`` and
  ``EXPORTED`` can be read during a stall.
- After a reset of the AHB side, poll busy before the first command, because a command
  that was crossing may still be finishing.

Hand-off views
--------------

``make handoff`` writes the views of each level from the routed database and the
committed files into ``build/handoff/fae_slice/`` and ``build/handoff/fae_engine/``.
The engine's views are what the chip uses. The slice's views are the ones the top was
closed against, and the chip needs the slice's GDS, netlist and parasitics beside the
engine's, because the engine places the slice four times. Each folder's ``MANIFEST``
gives the commit of the checkout that wrote it and the sum of every file. ``make
handoff-eco`` writes release 1.4's views in the same form into
``build/handoff/eco/fae_slice/`` and ``build/handoff/eco/fae_engine/``, from the ECO's
slice database and the engine's release 1.3 database with the ECO's slice views.
``make grade-handoff`` writes release 1.5's views into ``build/g1100/handoff/``, with the
grade's functional constraints (``LEVEL_1100.func.sdc``) and timing views at 909 ps,
``make lp-handoff`` release 1.6's into ``build/lp/handoff/`` with release 1.3's
constraints, and ``make 3bin-handoff`` release 1.7's into ``build/3bin/handoff/``, whose
bank map is the Record bank map's section on the three-bin derivative. The views of
releases 1.3, 1.6 and 1.7 were written again at commit ce3653a from R48's databases, and
release 1.4's after R49. Release 1.5's were written again in R51's clone at commit
e85683c, after its sign-off.
Before the manifest is written, the withdrawn-master check reads each level's LEF,
netlists and GDS.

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
     - Timing model of the ``func`` mode at each corner, written one corner a session
       without driving cells at the inputs. The routed DEF is extracted as sign-off
       extracts it (``flow/common/extract.tcl``), and the inputs of one gate that share
       a net are timed one by one, as the sign-off timer times them
     - ``flow/fae_slice/finish.tcl`` and ``flow/fae_engine/views.tcl``
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Routed netlist with the stitched scan chains and the macros as instances, and the
       same with supply connections for LVS
     - ``flow/common/handoff.tcl``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics of the routed DEF at each corner, extracted as sign-off extracts them
       (``flow/common/extract.tcl``). The kit has one set of extraction rules, so the
       three files hold the same extraction, as sign-off's own do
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
check reads the same paths through the slices' own netlists and parasitics. The views
are written from the routed DEF extracted as sign-off extracts it, with the inputs of
one gate that share a net timed one by one, as the sign-off timer times them. On the
layout tool's own extraction the views' port arcs had been 23 to 39 ps late at SS and
13 to 18 ps at FF (the comparison recorded with commit ceaefb2).
``make compare-slice-views`` times every port arc of the slice both ways, through the
views and through the signed-off netlist and parasitics, and fails on a difference over
5 ps. In R26 every arc group agrees within 1.1 ps.

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Arcs
     - Largest difference, view - flat (ps)
     - Pin
   * - Setup
     - SS
     - 126
     - +0.43
     - ``epoch_value[0]``
   * - Hold
     - SS
     - 126
     - -0.22
     - ``in_latency[13]``
   * - Clock to output, latest
     - SS
     - 186
     - +1.05
     - ``scan_out[1]``
   * - Clock to output, earliest
     - SS
     - 186
     - -0.68
     - ``scan_out[0]``
   * - Setup
     - FF
     - 126
     - +0.34
     - ``epoch_value[1]``
   * - Hold
     - FF
     - 126
     - -0.13
     - ``in_packets[3]``
   * - Clock to output, latest
     - FF
     - 186
     - +0.37
     - ``rec_bin[54]``
   * - Clock to output, earliest
     - FF
     - 186
     - -0.57
     - ``rec_bin[24]``

Open items at hand-off
----------------------

Every release carries the repairs of R47 and was signed off again in the clean ``make
signoff`` of R51 (commit e85683c). Release 1.3 has no open item in sign-off: both levels
end SIGNOFF PASS. Release 1.6 has none: both its levels end SIGNOFF PASS with their power
goals.

Release 1.5, the 1,100 MHz grade, has none: both levels end SIGNOFF PASS. Its top's
routing stage makes two edits that no other release makes (R50): clock buffers above the
late pass-through banks become BUFx12f ahead of the timing repair, which holds the banks'
registers within 37.1 ps of the mean clock arrival against 45.5 ps, and slew and
capacitance are repaired on the extracted detailed routes, where nothing was left to
repair in R50 and R51.

Release 1.7 is signed off: both levels end SIGNOFF PASS in R48 and R51 with their area and
power goals. Its release runs were not repeated on the repaired layout. Before the repairs its
slice's release run failed on the mutant bar alone (R46): the survivor that the draw at
three bins adds needs a saturated latency sum in bin 2, which the locked slice bench never
reaches, since each of its tests starts at epoch 0. An extra bench that saturates every
bin catches it (26 of 30 in R48), but a release run counts the locked bench alone.

Release 1.4 is not signed off. Both ECO levels end SIGNOFF OPEN (R49, R51), with three rows in
``signoff/pending``: the ECO's three size goals (761 cells added against 600, 241 removed
against 200, 1,994 nets rerouted against 1,000). In R48 its slice also failed the clock
check, one leaf having taken two new registers, and with one new register a leaf it passes
(R49). The top's levels check stays open with the
slice's run.

The die of releases 1.3 to 1.6 is 2.47:1, not near 2:1, and the floorplan check leaves
this open in ``signoff/pending`` (Design plan, Area). Release 1.3's design weakness
(Design review, case 21), old bins counting as current after 2^27 epochs in which scans
never reach a record, is closed in release 1.4 and stays in release 1.3. The limit that
release 1.4 and its successors keep is 2^27 - ``BINS`` ended epochs waiting for export.
The release runs were not repeated on the repaired layouts.

Release 1.0 went out from the layout of R17 with two items open, which R20 closed: 19
pins over the slew limit at the bus's repeaters and second stage (worst 378 ps), and a
VSS drop of 2.22% against the top's 2.2% share at ``u_export_queue.g_ram[1]``.

