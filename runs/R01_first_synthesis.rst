R01 First synthesis
===================

Both levels were synthesized at full size with ``BINS`` = 4 at commit d382062, against
the slow corner with LVT and RVT cells and the slices as black boxes at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Macros
     - Estimate
     - Worst slack (ps)
   * - ``fae_slice``
     - 10,252
     - 3,064
     - 20
     - 9
     - 22,000
     - -38
   * - ``fae_engine`` (top only)
     - 19,789
     - 8,100
     - 58
     - 12 with the slices
     - 13,000
     - -166

The slice's worst path was the 48-bit byte sum in a bin unit, which the placed run
(R02) met with margin. The top's ran from the one-hot-free queue head pointer, 18 loads
wide, through the close-count select and adder into the lone-close counter:

.. code-block:: text

   Endpoint u_distributor.g_queue[1].u_queue.pending[7]$_SDFF_PP0_/D, slack -165.5005
   Startpoint u_distributor.g_queue[1].u_queue.head[0]$_SDFF_PP0_/CLK, rising edge of clk_core
   Endpoint u_epoch_timer.epoch_now[26]$_SDFFE_PP0P_/D, slack -109.0331

The fix is in R05. Neither level lies within 15% of its estimate. ``BINS`` = 5 would add
about 1,600 cells to each slice (from a rough count of the RTL at 3, 4 and 5) and still
leave it 47% short, at the cost of 52 macros and a longer slice, so ``BINS`` stays 4 and
the Design plan now states the synthesized size. Nothing was added or removed to reach
a size.
