R08 Engine layout and first whole sign-off
==========================================

The engine went from its netlist to GDS at commit 314327c, with the top's tree balanced
to the slices' views, repair in both modes behind the tree and the M8/M9 grid fed at
50 um bump grids. Before that, a constraint fault had hidden the top's real misses: the
reset pins' input delay of 0 was taken from the mean clock arrival, so after the tree
every path from ``rst_core_n`` started 584 ps late and read -495 ps at ``exp_valid``.
The delay now counts from the clock edge, as the pin's bound means (commit d2dcc1d).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 250 s
   PASS  clocks       16 of 16 items passed, 991 s
   FAIL  structure    4 of 6 items passed
           fail constant_output: ahb_hresp
           fail unread_input: ahb_haddr[0], ahb_haddr[1], ahb_hsize[0], ahb_hsize[1], ahb_hsize[2] and 1 more
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 1533 crossings with no [[crossing]] entry: u_ahb_slave.held_arg[1] ...
           fail reset/rst_core_n: rst_core_n reaches u_export_queue.g_ram[0].u_ram.u_macro.ren_in, which is no flip-flop
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 139 pins over; worst u_merge.g_slice[2].g_entry[2].stored[74]$_DFF_P_/SE 0.4105 ns
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5659 % (at most 1.8), 18 mV at u_export_queue.g_ram[2].u_ram.u_macro
           fail drop/VSS: 3.0647 % (at most 1.8), 21.5 mV at u_export_queue.g_ram[1].u_ram.u_macro
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 908 of 'Max. vertical width of M6 : 640nm' at (211.50, 62.29) ...
   FAIL  levels       0 of 1 items passed
           fail fae_slice: no run of its own has judged this GDS
   SIGNOFF FAIL fae_engine (not signed off): 23 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +12.0 ps
   * - Hold slack, FF
     - +9.1 ps
   * - Clock latency, skew and slew (TT)
     - 504 ps, 66 ps, 59.7 ps
   * - Power on the workload
     - 83.6 mW at the top, of which 57.3 mW in its SRAMs
   * - Lines, branches covered
     - 98.4%, 94.8%
   * - Mutants caught
     - 93.3% of all, 80% in control logic

Causes and fixes, in the commits that follow this run:

- The AHB slave always answers OKAY and ignores the low address bits, the size and
  ``htrans[0]``, as specified, so these are listed with their reason.
- The command crossing is a held bank beside a synchronized request, and the response a
  held bank beside a synchronized acknowledge, so both are listed as qualified.
- The reset synchronizer's output reached the register files' read enables through the
  export queue's next-state logic. It now closes only ``exp_valid``.
- Repair had left the scan enable's 8,000 loads unbuffered, because the functional
  constraints hold it constant. Placement now lifts the case analysis before repair.
- The bank clock leaves had been pushed outside the pass-through regions; they now join
  the regions (30 ps of clock slew at TT, from 96).
- The IR drop and the M6 width markers come from the power grid over the spine.
- The slice's GDS was streamed again with the final streaming script after its own
  sign-off run, so that run no longer judged it.
