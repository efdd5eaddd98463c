R05 Top synthesis after path fixes
==================================

R01 left the top 166 ps short at SS, on the distributor queues' head pointer and close
count and on the epoch timer. At commit 125a50f the top's RTL was reworked on those paths
and on others of the same kind, and the top was synthesized again with the slices as
black boxes. This is the commit at which the RTL was frozen.

- The queue pointers are one-hot, and the head's close count is registered.
- The slice number of each update is decoded ahead of the lane registers.
- The epoch timer counts its ticks down in two halves with a registered borrow, and the
  epoch number is split.
- The merge keeps its fill and credit counts as thermometer codes.
- ``exp_ready`` selects between export-queue states computed a cycle ahead.
- Wide counters are split into chunks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01
     - R05
   * - Worst slack at SS (ps)
     - -165.5
     - +15
   * - Total negative slack (ps)
     - -5,002
     - 0
   * - Top cells
     - 19,789
     - 20,091

The changes were meant to keep every port's behaviour cycle for cycle. No bench existed
yet at this commit, so that was not simulated here. The RTL stayed unchanged up to the
engine's first whole sign-off run (R08), and the engine testbench, written after this
commit, ran on it in the mutant runs of R07.
