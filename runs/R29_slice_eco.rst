R29 The slice's ECO stage: four attempts at a small patch
==========================================================

Release 1.4 brings the dormancy walk (Design plan, Dormancy walk) into release 1.3's
routed slice by a scripted ECO stage (``make eco``, ``flow/fae_slice/eco.tcl``). The
patched RTL is synthesized with the release's settings, and
``flow/common/eco_cones.py`` compares the new netlist with the routed one, endpoint by
endpoint (register inputs, clock-gate enables, macro input pins and output ports). Of
3,944 endpoints, 251 change: 28 new registers, and the rest through the walk's address
and clear, the forced visit's request and write, and the scanner's abandon test without
its sign bit. Every result below was proved equal to the patched RTL by the equivalence
tool, and every one routed with no violation, no start cell moved or resized.

Before the first sign-off run we set the ECO's goals from the plan's estimate of a few
hundred gates: at most 600 cells added, 200 removed, 0 moved and 1,000 nets rerouted.

Attempts
--------

Figures are the ECO stage's own, but for the last column, which is the sign-off
command's frozen check where a run was made. Slack is from the view sessions at SS
(setup) and FF (hold), in ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells of the edits
     - Added
     - Removed
     - Nets rerouted (stage, sign-off)
     - Setup, hold
   * - 1: the new netlist's whole cones for each changed endpoint
     - 1,191
     - 1,765
     - 802
     - 3,340, 4,283
     - +24.1, +9.1
   * - 2: cut points onto routed nets proved equal (random patterns, then Z3), multiplexer
       patches in front of kept old cones, repeater trees kept, start fill put back
     - 566
     - 856
     - 231
     - 1,762, not run
     - +19.8, +7.9
   * - 3: as 2, with the walk's address moved below the scanner's in the epoch macro's
       address and the bin addresses left alone (RTL change)
     - 571
     - 746
     - 249
     - 1,597, 1,870
     - +24.7, +7.2
   * - 3a: as 3, with the patch synthesized for area
     - 543
     - 719
     - 233
     - 1,598, not run
     - +24.1, +6.7
   * - 4: as 3, with the new flops kept off clock leaves that feed clock gates (kept)
     - 571
     - 742
     - 249
     - 1,667, 1,948
     - +25.0, +9.1 (sign-off)

Attempt 1 ran on the first patch, whose forced visit could clear a record that an update
had just written (Design review, case 33); the fix changed no figure of the stage by
more than 3%. Synthesis with the release's clock and settings already puts the patched
RTL 130 ps short at SS before layout, against 110 ps for release 1.3, and right after the
edits are placed 195 endpoints miss setup, the worst by 245 ps: 64 from
``u_scanner.scan_epoch`` to the bin macros' addresses, 27 from ``scan_epoch`` to itself
and 27 from ``mgmt_valid`` to ``u_read.request_epoch``. Their repair takes 100 to 180
cells in every variant, besides the 543 to 571 cells of the edits. Attempt 3 took two
logic levels off the address paths, which cut the repair from 290 to 175 cells.

Repair that only sizes added 584 to 687 cells and left setup at -0.5 to -64 ps. Cut
points chosen by load count gave 623 cells and missed setup by 104 ps. Neither was
kept. Two-net multiplexer selects, which could keep more old gates, and placement of the
new cells by timing were not tried.

The top with attempt 3's slice
------------------------------

The top's sign-off with attempt 3's slice views failed the slew limit on 7 pins, worst
320.8 ps against 320 at ``u_merge.g_slice[1].g_entry[1].stored[34]``, the top's register
of ``u_slice1``'s ``rec_bin[34]``. The slice's view gave that output a transition 14 ps
slower than release 1.3's. The 28 new flops had gone on the leaves of their nearest
registers, up to nine on one leaf, and some of those leaves feed the output queue's
clock gates, so the gated registers' clock and every arc behind it moved. Attempt 4 puts
a new flop on the nearest leaf that feeds no clock gate and has taken fewer than two new
flops. The transitions of all but two outputs then lie within 1 ps of release 1.3's, and
the top's worst slew is 314.7 ps at the pass-through, as in release 1.3. ``rec_bin[34]``
and ``rec_bin[36]`` stay 8 to 9 ps slower, because the detailed router moved their port
wires aside, which no option of the router prevents.

Result
------

The kept flow (attempt 4) misses all three size goals, and they stand in
``signoff/pending`` with these figures: cells added 742 (goal 600), removed 249 (goal
200), nets rerouted 1,948 by the frozen check (goal 1,000). Cells moved is 0, as
set. The frozen check's exceptions are the 249 removed cells and the 28 new registers on
the clock tree, which ``flow/common/eco_except.py`` writes from the start and final DEF
and ``make eco`` compares with the committed ``signoff/fae_slice_eco.except.toml``.
