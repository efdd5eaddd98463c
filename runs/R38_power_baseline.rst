R38 Power of release 1.4 at 1.0 GHz on full-rate workloads
=========================================================

Before any change for power recovery (Design plan, Power recovery after release 1.5) we
measured release 1.4's ECO databases, as R36 rebuilt them at commit 67a5db7, with the
slice on its bench's full-rate run ``+test=scan_full`` alone and the engine on
``+test=workload``. The runs used scratch configurations, copies of
``signoff/fae_slice_eco.toml`` and ``signoff/fae_engine_eco.toml`` with only the name, the
slice's workload (``[power] workload = "+test=scan_full"``) and the path of the slice
report changed, each run with ``signoff run ... --only power`` and an ``--out`` of its own.
They are not committed. Every figure is at TT, with activity from a zero-delay
simulation, on the kit's typical-only SRAM views, so every figure is an estimate.

The slice
---------

``power_mw`` is 59.89 mW on ``scan_full``, against 59.17 mW on ``latency,back_to_back``
(R32), the run from which releases 1.3 to 1.5 took the slice's figure. The two differ
little, because the SRAM views book about 2.7 mW for every macro whatever its enable.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Cells (flops, clock tree, logic, leakage)
     - 4.18
   * - Eight bin macros, from the views (2.84 to 2.89 each)
     - 22.89
   * - Epoch macro, from the view
     - 2.83
   * - Fixed figures of the requirements (8 x 3.5 + 2.0)
     - 30.00
   * - Total
     - 59.89

The top and the engine
----------------------

The top's own run gives 82.15 mW for the top alone: 24.79 mW of cells, 33.36 mW from the
macros' views (4 x 5.52 mW for the export register files, whose two clock pins each book
about 2.7 mW, and 4 x 2.82 mW for the key macros) and 24.0 mW of fixed figures
(4 x 3.5 + 4 x 2.5). The top's scratch run did not take up the slice's figure from the
scratch slice report, which came from a run with ``--only``, so each slice counts 0 mW in
its total. The engine's figure is the sum that the sign-off command makes of the top and
four slices at their own figure, as in R32 (82.15 + 4 x 59.17 = 318.81 mW): here
82.15 + 4 x 59.89 = **321.70 mW**.

Enabled share of cycles
-----------------------

From the macro enable check's share tables (``checks/macro_enables_*.sv``) run on release
1.4's tree, where the check itself fails, as its self-test expects. Every macro clock pin
sees an edge in every cycle in release 1.4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Slice, ``scan_full`` (15,147 cycles)
     - Top, ``workload`` (24,272 cycles)
   * - Bin pairs 0 to 2 (each macro)
     - 64.2%
     - 63.8% (``u_slice0``)
   * - Bin pair 3
     - 55.8%
     - 60.1%
   * - Epoch macro
     - 85.4%
     - 90.1%
   * - Key macros
     -
     - 11.7% each
   * - Export register files, write and read port
     -
     - 46.2% each port

The bin macros' share is about 64%, close to the plan's 62%. The epoch macro's 85 to 90%
includes the dormancy walk's reads, as review case 42 expects.
