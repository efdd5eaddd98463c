R03 Slice sign-off of the layout
================================

The sign-off command ran the timing, layout, logic and deck groups on the R02 layout
(its function groups need the benches, which were not ready).

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 21 ports meet logic with no buffer or pad between
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 194 cells differ between the GDS and the database
   FAIL  drc          2 of 4 items passed
           fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (70.75, 47.58)
   PASS  slack        36 of 36 items passed

Causes and fixes:

- Port buffers. The placement stage now runs ``buffer_ports`` after the scan chains are
  stitched, so every port meets a buffer.
- Cells in the GDS. Our first streaming script let the DEF reader draw cells from their
  LEF as well as their GDS, in a database unit of 1 nm against the kit's 0.25 nm. The
  script now reads the platform's technology (unit, layer map, no obstructions) and
  replaces each cell's abstract with its drawing from the kit's GDS.
- M4 spacing. The markers sat 24 nm from the SRAM pin edges, between our wires and the
  LEF obstructions that the first script had streamed. With obstructions left out, as
  the platform's technology says, the SRAMs are black boxes of their pins.

After the fixes, on the same placement and route:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - electrical
     - 12 of 13
     - 13 of 13
   * - lvs
     - 1 of 3
     - 7 of 7
   * - drc
     - 2 of 4
     - 3 of 3 (36 of 171 windows)
   * - slack
     - 36 of 36
     - 36 of 36

Not run here: bench, coverage, mutants, gatesim, power and IR drop, which need the
slice testbench.
