R22 Release 1.1
===============

Release 1.1 is signed off at commit 8d817b7, on both levels. The records and documents
that came after it (up to the commit that carries this record) change no file that a
layout, a sign-off run or a hand-off view reads. It replaces release 1.0 (commit abb4c5f,
R19), which went out with the engine open on two items; R20 records how they were
closed.

What the release holds
----------------------

- The RTL (``rtl/``), the SRAM models (``macros/``), the reference model and both
  testbenches (``model/``, ``tb/``), with the benches' runs listed in ``designs/``.
- Constraints of each level for the ``func`` and ``shift`` modes (``constraints/``).
- Synthesis, scan, floorplan, power grid, placement, clock tree, routing, view and
  hand-off scripts (``tools/``, ``flow/``) and the ``Makefile``.
- The sign-off configurations with the locked limits and an empty list of open items
  (``signoff/``), the recorded figures (``runs/signoff.csv``) and the own checks with
  their bad inputs (``checks/``, ``tests/cases/``).
- The specification, plan, design review, bank map and integration notes (``doc/``).
- The hand-off views, which are built and not committed: for each level the GDS, the
  LEF, Liberty at SS, TT and FF, the netlist with and without supplies, the SPEF and
  the SDC of both modes, with a manifest of their sums and commit, under
  ``build/handoff/LEVEL`` (Integration notes, section Hand-off views).

Against release 1.0, the engine's layout changed in its M9 grid (a 10 um pitch that puts
two straps of its rail under every bump) and in the pass-through bus (a third repeater
for each bit in the spine's middle, the bus held to M6 and M7, the channel repeaters in
columns over their regions); the RTL, constraints and the slice are unchanged.

How to rebuild it
-----------------

From a clean checkout of 8d817b7, with the tools that the README names:

- ``make signoff`` lays both levels out, runs the sign-off command on the slice and then
  on the engine and runs the own checks (R21 took 47 minutes on 15 cores).
- ``make handoff`` then writes the hand-off views.
- ``make ci`` is the test command of the continuous integration (525 s from a clean
  clone of 8d817b7).

Release runs
------------

``signoff run --release`` ran on both levels in the clean clone of R21, after its whole
runs, and ``make handoff`` then built every view there (manifest commit 8d817b7). The
release bars allow nothing open, and both levels pass them. The last lines:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_port_to_write_cycles=6 synth_cells=10240 die_area_um2=15147 core_area_um2=6825.1 ...
   SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=309.43 period_ns=1 setup_slack_ns=0.007585 hold_slack_ns=0.009329 ...
   SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The three release steps together took 1,409 s. The engine's timing views of the
hand-off give the clock latencies in the integration notes (``clk_core`` 479 to 549 ps
at SS for a rising edge with a 10 ps transition).

After the release
-----------------

A later commit corrects a comment in the engine's placement script on the slew that
the two-repeater crossing reached in the R20 trials. The engine was laid out again from
placement with that script, and its routed and final DEFs are the same, byte for byte,
as those of the release.
