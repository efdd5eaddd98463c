R47 repairs in every release: benches, working layouts, route closure at the grade's top
=========================================================================================

Three RTL faults are shared by every release: a record read response that waits for an
output credit (so ``RECORD_READ`` hangs while ``exp_ready`` is held low), an epoch end in
the cycle of an ``EPOCH_NOW`` load that the top dropped and the slices counted, and
response words that a write command left at the previous read's value. This run
repaired them (commit eab9032), laid out every release again in the working build, and
found what the clean run of R48 needed first.

Benches
-------

The locked engine bench's new tests ran in the existing runs of every engine
configuration (``record_read,record_read_stall``, ``epoch_close,epoch_now_race`` and
``registers,write_response``). On the RTL before the repairs the engine bench failed those
three runs and the locked slice bench seven of its 15, since it no longer returns a
credit for a response:

::

    record_read_stall  RECORD_READ still busy after 200 polls of STATUS while exp_ready is held low
    epoch_now_race     record ... with no ended epoch waiting
    write_response     RESP0 00000d48 after a REG_WRITE command
    slice stale        no response to the record read of cycle 293

With the repairs the bench check passes on all ten configurations (16 of 16 runs of the
engine bench, 15 of 15 of the slice bench), with the engine's RTL simulation at 10.5 s.

Working layouts
---------------

Every release was laid out from eab9032 in the working build, two chains side by side.
Stage figures at the end of routing, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Router violations
   * - Slice 1.3, 1.5, 1.6, 1.7
     - +16.9, -2.3, +38.5, +35.8
     - +14.2, +11.8, +12.2, +11.5
     - 0
   * - Top 1.3, 1.6, 1.7
     - +32.5, +33.9, +78.1
     - +11.4, +11.1, +11.1
     - 0
   * - Top 1.5 (1,100 MHz)
     - -27.3 before detailed routing
     - +11.9
     - 67

The ECO of release 1.4 on the new slice added 768 cells (530 by its edits), removed 241
and rerouted 1,678 nets by its stage's count, with +12.1 ps setup and +13.2 ps hold. Its
removed gates have other names than before, so ``make eco`` failed its comparison with
``signoff/fae_slice_eco.except.toml`` until the list was written again from the stage's
output (commit ca60fa7).

Route closure at the grade's top
--------------------------------

The 67 violations at the 1,100 MHz top were 44 shorts on M6, spacing and end-of-line
faults on M5 and M6, and two shorts on M7, all between x = 207 and 234 um and y = 69 and
107 um: the corners of the key macros and the merge strip between the two key columns.
The global router's congestion report already had up to 36 nets on 26 horizontal tracks
there, from the bus's middle repeaters, the merge's repair buffers, the scan enable tree
and clock leaves, with M6 the only horizontal layer over the macros. The router's summary
said that a further call goes on from the wires. In a scratch session on the routed
database, three further calls left 27, 7 and 0 violations. The routing stage now repeats
the call while violations remain and their count falls (commit 68c6d8d). In the stage the
second call left 36 and the third none. At releases whose first call closes, the loop ends
after it and the database is as before.

Partial sign-off runs
---------------------

The figure checks (bench, size, placement, routing, power, slack, constrained,
exceptions, record) ran on each level of the working build. Slack in ps from these runs:

.. list-table::
   :header-rows: 1

   * - Level
     - 1.3
     - 1.4
     - 1.5
     - 1.6
     - 1.7
   * - Slice setup, hold
     - +21.0, +12.1
     - +21.4, +9.9
     - +7.0, +12.9
     - +32.6, +11.9
     - +39.6, +12.0
   * - Top setup, hold
     - +45.9, +9.9
     - as 1.3
     - +0.1, +10.7 after the closed route
     - +35.2, +7.7
     - +95.7, +6.7

The record check failed where a figure moved beyond 2% of ``runs/signoff.csv``: the grade
slice's setup slack (26.6 to 7.0 ps) and wire length, the 1.0 GHz top's setup slack (7.6
to 45.9 ps) and wire length, release 1.6's top setup slack (63.5 to 35.2 ps) and the grade
top's wire length (+4.2%). Those figures were renewed with ``--only slack,routing
--record`` (commit 27b9ad6). The tops' power could not be measured in a partial run, which
has no slice report to add, so it stays as recorded and is compared in R48.

Checks
------

- The constraint gate now also fails on a missing instance, clock or library and on a
  command left with no valid objects, in both message formats, and reads each level's
  placed netlist with both modes' SDC. The gate before the change passed the self-test's
  missing clock and missing instance; the new one fails on both. The real placement logs
  of every release pass it.
- The floorplan check reports the die's aspect: 2.47:1 at releases 1.3 to 1.6, a miss
  that stands in ``signoff/pending``, and 1.92:1 at release 1.7.
- CI on a clean clone of ca60fa7 passed 40 of 41 steps in 698 s. The three-bin slice's
  coverage and mutants failed on the extra saturation bench, which still owed a credit
  for each response: the slice then held more than four credits and stopped its scans.
  The bench was corrected (commit 09690f3), and its mutant draw is again 26 of 30 with
  the extra bench and 25 of 30 by the locked bench alone.
- The macro enable checks at four and three bins and the bench patch check pass on the
  repaired sources.
