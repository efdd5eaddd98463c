R02 Slice first layout
======================

The slice went from its synthesized netlist to GDS at commit 2fd2bd9, with 8 scan
chains of 383 flops, a clock tree built on M5 and routing on M2 to M5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - Placement
     - +67.6
     -
     - 49%
   * - Clock tree and repair
     - +29.1
     - +8.1
     - 51%
   * - Global and detailed route
     - +18.1
     - -0.9
     - 51%

The router reported no violation and no antenna fault. Two findings shaped later runs.

- The tree's registers arrive within 412 to 421 ps, but every clock gate's own clock pin
  comes about 200 ps earlier, so each gate's enable loses that time. The placed timing
  met all the same.
- Hold repair inserted 2,383 buffers, mostly on scan shift paths between neighbouring
  flops under different clock gates, and stopped at the buffer limit:

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2383 buffers

The hold of -0.9 ps is the router's estimate. Sign-off's figure is in R03.
