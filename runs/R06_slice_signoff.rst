R06 Slice sign-off
==================

The whole sign-off run of ``fae_slice`` passed on the layout of R02 with the fixes of
R03 (placement with port buffers, GDS streamed from the kit's drawn cells), at commit
bb56aca. The figures went to ``runs/signoff.csv`` with ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 448 s
   PASS  power        3 of 3 items passed, 472 s
   PASS  drc          3 of 3 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 499 s
   PASS  ir           2 of 2 items passed, 520 s
   SIGNOFF PASS fae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +73.5 ps
   * - Hold slack, func, FF
     - +3.3 ps
   * - Clock latency and skew at SS
     - 374 ps, 21.6 ps
   * - Clock slew at the registers, TT
     - 25.0 ps
   * - Power on the workload
     - 56.8 mW, of which 55.4 mW in the SRAMs
   * - Static IR drop
     - 0.14% (limit 0.7%)
   * - Lines and branches covered
     - 100%, 99.1%
   * - Mutants caught
     - 86.7% of all, 85.0% in control logic
   * - Synthesized cells
     - 10,252

Every figure that passes through an SRAM rests on the kit's typical-only view with a 10%
derate, so it is an estimate. The hold margin of 3.3 ps at FF is thin, and the flat
timing of the engine will read hold inside the slice a few ps worse than here.

The run left seven mutants alive, within the bars. Each gets a better test, and the
next run of the mutants records which ones are then caught. The deck ran on 36 of the
die's 171 windows, as it does for every die of this size.

.. image:: slice_layout.png
   :width: 600
