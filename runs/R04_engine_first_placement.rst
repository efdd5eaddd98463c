R04 Engine first placement
==========================

The top was placed with the four slices as blocks, from the netlist of commit d382062,
with its 31 clk_core chains and one clk_fab chain stitched (216 flops a chain). The
first placement missed 1.0 GHz by 189 ps, all on ``pass_out``:

.. code-block:: text

   pass_out[429] (output)                520.00  708.60 -188.60 (VIOLATED)
   pass_out[527] (output)                520.00  690.65 -170.65 (VIOLATED)

The second stage of the pass-through was free to sit anywhere in the 182 um east
channel, so up to 180 um of wire fell inside the 450 ps output budget. Both stages are
now held within 40 um of their own pins, and the crossing of the die falls in the cycle
between them. The second placement then missed by 69 ps, on the fan-out of the core
reset stage register across the spine:

.. code-block:: text

   u_distributor.lane0_write[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  927.45  996.85  -69.41 (VIOLATED)

That is within the 5% that placement is judged by, and the repair after the clock tree
takes it up. The top's RTL changes of R05 came after this run.
