R14 Engine on the 440 x 178 um die
==================================

The engine was laid out again on the die that follows the 187 x 81 um slices, at commits
ea49018 to the one named in R15, with sign-off runs of the checks that the layout moves
(``--only`` crossings, ir, power, electrical, slack) after each change. Each trial was
read before the next change. Trials 1 to 6 ran on the RTL before the staged resets.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Finding
   * - 1
     - New die, regions and grid as before
     - Global route overflowed the east channel, up to 149% at (321.5, 86.6) um, and
       stopped (``GRT-0116``). Timing-driven placement had strung 5 or 6 small buffers
       along every bus bit (about 3,000 in the channels), and the bus's output port
       buffers stood west of the east stage region, 80 um from their pins
   * - 2
     - A BUFx12f beside each first-stage flop and one repeater east of the spine;
       port buffers in their stage's region
     - Routed clean. The netlist could not be read (a cell and a net both named
       ``pass_drive_0``)
   * - 3
     - Names fixed
     - 619 pins over the slew limit at SS, 460 of them repeater inputs (810 ps): the
       200 um first stretch took M4 for 137 um. IR 2.45% (VDD, register files) and
       4.44% (VSS, key macros in the bus band)
   * - 4
     - A repeater in each channel beside the spine
     - 59 pins over; IR unchanged
   * - 5
     - M8 pairs 2.0 um at 6.0 um, M5 at half the slice pitch, two M8 pairs over the
       spine in the band
     - VDD within 2.2%; VSS 2.95%, because pdngen had dropped the pairs' VSS straps
       beside the blockages; setup -2.7 ps at ``exp_ready``
   * - 6
     - Windows wide enough for both straps of a pair; the scan-enable tree and the bus
       cells kept from later repair (47 tree buffers had become delay cells, 733 ps)
     - IR within 2.2% on both rails; 68 pins over (slice outputs 588 ps, their port
       buffers sized down to BUFx2)
   * - 7
     - Staged resets in the RTL; slice outputs constrained with 15 fF
     - Crossings pass; setup -7.8 ps at ``pass_in[203]``; 57 pins over, east repeater
       inputs 408 ps: the bus detoured on M7 and M2 round the spine pairs' stacks
   * - 8
     - Half-pitch M5 taken out; slice output buffers kept at BUFx6f
     - Setup +15.9 ps, 17 pins over; IR back to 2.47% and 2.77% at the register files
   * - 9
     - Half-pitch M5 back; the spine pairs moved to the band's edges, off the bus tracks
     - IR passes; setup -0.5 ps at ``u_export_queue.u_skid_gate.u_icg/ENA``; 30 pins over
   * - 10
     - The skid register loads through its data inputs; the enable's tree bisects every
       level by span, growing 1.5 times a level
     - Crossings, slack (setup +6.9 ps, hold +9.2 ps) and IR pass; 29 pins over the slew
       limit at SS, worst 391 ps at ``pass_repeat_east_261/A``

Trial 10 is the layout that was signed off (R15). Its 29 slew misses stand in
``signoff/pending``: most are inputs of the east repeaters, whose wires across the spine
detour on M7 and lower layers around the band's supply stacks, and repair buffers behind
them. Repair on the routed database, from extracted wires, was tried once between trials 4
and 5 and taken back, because it inserted 9,475 buffers for slew it read from its own
estimates and left 214,738 router violations.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 29 pins over; worst pass_repeat_east_261/A 0.3907 ns (at most 0.32)
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
