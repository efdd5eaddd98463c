R19 Release 1.0
===============

Release 1.0 is signed off at commit abb4c5f. The records and documents that came after
it (up to the commit that carries this record) change no file that a layout, a
sign-off run or a hand-off view reads.

What the release holds
----------------------

- The RTL (``rtl/``), the SRAM models (``macros/``), the reference model and both
  testbenches (``model/``, ``tb/``), with the benches' runs listed in ``designs/``.
- Constraints of each level for the ``func`` and ``shift`` modes (``constraints/``).
- Synthesis, scan, floorplan, power grid, placement, clock tree, routing, view and
  hand-off scripts (``tools/``, ``flow/``) and the ``Makefile``.
- The sign-off configurations with the locked limits and the open items
  (``signoff/``), the recorded figures (``runs/signoff.csv``) and the own checks with
  their bad inputs (``checks/``, ``tests/cases/``).
- The specification, plan, design review, bank map and integration notes (``doc/``).
- The hand-off views, which are built and not committed: for each level the GDS, the
  LEF, Liberty at SS, TT and FF, the netlist with and without supplies, the SPEF and
  the SDC of both modes, with a manifest of their sums and commit, under
  ``build/handoff/LEVEL`` (Integration notes, section Hand-off views).

How to rebuild it
-----------------

From a clean checkout of abb4c5f, with the tools that the README names:

- ``make signoff`` lays both levels out, runs the sign-off command on the slice and then
  on the engine and runs the own checks (R18 took 28 minutes on 15 cores).
- ``make handoff`` then writes the hand-off views.
- ``make ci`` is the test command of the continuous integration (11.5 minutes from a
  clean clone of af1aa28).

Release runs
------------

``signoff run --release`` ran on both levels in the clean clone of R18, after its whole
runs, and ``make handoff`` then built every view there (manifest commit abb4c5f). The
release bars allow nothing open, so the engine's two open items fail them. The last
lines:

.. code-block:: text

   SIGNOFF PASS fae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 19 pins over; worst u_pass_through.east_stage[63]$_DFF_P_/D 0.3778 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.219 % (at most 2.2), 15.5 mV at u_export_queue.g_ram[1].u_ram.u_macro (214.82, 16.08)
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL fae_engine (not signed off): 27 passed; failed: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 therefore goes out with the slice signed off and the engine not signed off,
from its best routed database (R17), with the two open items listed in
``signoff/pending``, the README and the integration notes. The continuous integration's
test command passed on a clean clone of af1aa28 (10 passed, 0 failed, 11.5 minutes).
