R43 Three-bin derivative: sources, checks, synthesis, outline and placement
==========================================================================

The derivative is release 1.6's function at ``BINS`` = 3 (Design plan, Three-bin derivative
(release 1.7)). Its tree is release 1.6's with ``3bin/bench.patch``, ``3bin/bins.patch`` and
``3bin/rtl.patch`` applied after it (``make 3bin-tree``). The runs below used the scripts of
commit a0aed6a, four threads for the slice's stages and eight for the top's.

Checks on the derivative's sources
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slice bench at 3 (``signoff run signoff/fae_slice_3bin.toml --only lock,design,bench``)
     - 15 of 15 items in 140 s; port to write 6 cycles, forced slots every 4,120 ends at
       most, a dormant record cleared within 1,058,900 ends
   * - Top bench at 3 (``--only lock,design,bench`` on ``fae_engine_3bin``)
     - 16 of 16 items in 46 s, ``epoch_close`` included with the bench patch; 2.000 updates
       a cycle, pass-through 2 cycles
   * - The bench patch at 4 (``make check-bench-patch``)
     - ``PASS bench_patch: 24 runs draw the same stimulus (4582364 clock edges) and give the
       same figures and verdicts``; its self-test fails on a patch with ``BINS - 2``
   * - Macro enable check at 3 (``make 3bin-check-enables``)
     - PASS on both levels, every kind of operation seen, 20 s; at 4 every line as before
   * - Its self-test at 3 (``make 3bin-check-enables-selftest``)
     - release 1.4's function at 3 fails with 24,584 enable and 28,306 clock-pin mismatches
       in 13,100 cycles; a run whose ``BINS`` differs from its tree's stops at time zero
   * - Hand mutants at 3
     - a forced visit enabling a pair, the export read enable taken from ``exp_ready``, bin
       2's high half on the free clock and the export read's register condition with ``|``
       for ``&``: each passes the bench where it runs and fails the enable check
   * - Equivalence (``make 3bin-equiv 3bin-equiv-slice-placed``)
     - proved for the slice's and the top's synthesis and the placed slice with its chains,
       seven and twelve macros compared at their pins

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Worst slack (synthesis, 10% late derate)
     - Synthesis's estimate with layout
   * - Slice
     - 9,136 (2,828 flops, 25 clock gates, 7 macros), release 1.6 10,474
     - -87.2, ``epoch_load`` to ``u_input.epoch_now[26]``
     - met with 5 ps to spare
   * - Top
     - 20,864 (8,359 flops, 69 clock gates, 12 macros and slices), release 1.6 20,891
     - -239.2, ``u_ahb_slave.held_arg[0]`` to ``u_command_unit.response[11]``, a crossing
       path that the constraints bound by ``set_max_delay``
     - met with 0 ps to spare

Outline
-------

The slice's scan-swapped cells and taps take 1,680 um2 at the floorplan and its macros
4,565 um2, so 53% asks for 11,783 um2 of core. A first floorplan at 144 x 84 um gave a
slice at 52.7%, but the top's floorplan at 354 x 184 um logged 114 places where a top M5
strap crossed a spine macro's M4 pins with no via (PDN-0110, at x = 149.096, 157.244 and
167.736) and removed 165 vias beside the east key column (PDN-0195), where release 1.6's
floorplan logs none. The top's M5 straps follow the slices' pattern (pitch 2.976 um, in two
sets half a pitch apart), and the spine had moved by 43 um, not a whole number of half
pitches. At 143.848 um, 14.5 pitches narrower than release 1.6's slice, the top's floorplan
logs no PDN warning.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Derivative
   * - Slice
     - 187 x 81 um, 15,147 um2
     - 143.848 x 84 um, 12,083 um2 (goal 12,500)
   * - Utilization at the floorplan, after placement
     - 52.9%, 53.7%
     - 52.8%, 53.6% (``make 3bin-check-floorplan-placed``, 17 of 17 targets)
   * - Logic band, epoch pin strip
     - 37.91 um, 3.75 um
     - 40.88 um, 4.04 um
   * - Die
     - 440 x 178 um, 78,320 um2
     - 353.696 x 184 um, 65,080 um2 (goal 67,500), aspect 1.92
   * - Channels
     - 11.976 um
     - 11.928 um
   * - Stage and repeater regions (west)
     - 1.944 to 81.944 and 128 to 188 um
     - 1.944 to 81.944 and 84.848 to 144.848 um

The slice's floorplan still removes vias on one strap at the epoch macro's east edge
(55 places at x = 139.12, PDN-0195), since three pairs put the epoch macro on another phase
of the slice's own strap pattern; its other straps over the macro connect, and the sign-off
IR check judges the result. The placed top passes every floorplan target of the derivative
(14 of 14, channels 11.928 um, 64 chains, the longest 334 flops).

Placement and the tree
----------------------

Commands: ``make 3bin-path-classes-slice 3bin-path-classes-engine``. Setup slack at SS in
ps, with the constraints' derates, scan flops, clock gates and 30 ps of uncertainty in.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - After the tree
     - Release 1.6 after the tree (R39)
   * - Bin macro gate enables
     - +272.0
     - +84.0
     - +82.7
   * - Epoch macro gate enable
     - +224.1
     - +87.2
     - +2.7
   * - Merge sum with forwarding
     - +141.8
     - +73.0
     - +7.3
   * - Merge clear and epoch write
     - +147.6
     - +36.6
     - +70.5
   * - Scanner's epoch increment
     - +204.9
     - +79.3
     - +1.3
   * - Slice inputs, the reset included
     - +96.7
     - +14.9, ``rst_core_n`` to the epoch macro's address
     - +1.3
   * - Slice outputs
     - +209.5
     - +132.0
     - +106.4
   * - Top: key macro gate enables
     - +200.6
     - +65.0
     - +150.8
   * - Top: export write and read gate enables
     - +485.6, +440.4
     - +358.1, +339.9
     - +341.7, +177.5
   * - Top: ``exp_ready``, any endpoint
     - +120.7
     - +68.5
     - +33.3
   * - Top: export outputs
     - +105.3
     - +103.1
     - +131.3
   * - Top: last stage to ``pass_out``
     - -94.9
     - +110.9
     - +122.8
   * - Top: into and out of the slices
     - +270.7, +175.5
     - +170.3, +140.8
     - +142.8, +127.9
   * - Top: any
     - -94.9
     - +33.5, into the export macro's write data
     - +32.0

The placed top's -94.9 ps is ``east_stage[11]`` to ``pass_out[11]`` through two buffers
that placement's repair put on a long wire, which the tree stage's repair mends. No class
is negative after the tree.

Pass-through
------------

``make bus-estimate-engine`` (``flow/fae_engine/bus_estimate.tcl``) routes the clocked top
globally as the routing stage begins, with the bus held to M6 and M7, and reads the slew at
SS into each stage of every bit, before any repair.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Derivative, worst and mean (ps)
     - Release 1.6, worst and mean (ps)
   * - Driver to west repeater
     - 100.8, 60.2
     - 218.6, 128.0
   * - West repeater to the spine's middle
     - 123.8, 59.3
     - 156.6, 72.4
   * - Middle to east repeater
     - 172.7, 70.4
     - 145.6, 74.4
   * - East repeater to the east stage
     - 117.0, 71.2
     - 276.0, 163.9

No bit reaches the 320 ps limit. The crossing is 86 um shorter, but the spine and the two
repeater regions beside it keep release 1.6's geometry, so only the stretches at the die
edges shorten. Without the middle repeater the two channel repeaters would stand 124 um
apart across the spine, as in the layouts of R20 that missed the limit after routing on 4
and 19 bits (336 and 357 ps), and without a channel repeater one stretch would reach
130 um. We keep the driver and three repeaters a bit. The global routes leave 2,047
gcell edges over their adjusted capacity by 2,190 tracks, all with free tracks (release
1.6: 4,205 by 4,779).

Power estimate and decision
---------------------------

On ``scan_full`` the enable check gives each bin macro 35.2% of the cycles and the epoch
macro 85.1%. At R40's 3.24 mW for a bin macro enabled in every cycle, the six bin macros
take about 6.8 mW, the epoch macro about 2.4 mW, the cells about 3.0 mW (release 1.6's
3.48 mW scaled by the cell count) and the fixed figures 23.0 mW, about 35.3 mW against the
goal of 37.5 mW. Gating alone, with release 1.4's reads, would enable every pair in 66% of
the cycles, about 41.5 mW. On ``workload`` the slices' pairs take 32 to 38% and their epoch
macros 90%, as in release 1.6, so the engine comes to about 60 mW for the top and four
slices near the estimate, about 202 mW against 212.0 mW.

Timing closes after the tree at both levels, the bus's estimate stays well under the slew
limit, and the outline meets both area goals, so both levels go on to routing with release
1.6's scripts, its top routing setting (``ENABLE_TREE_BUFFERS``) and the derivative's outline
settings.
