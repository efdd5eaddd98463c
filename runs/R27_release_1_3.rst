R27 Release 1.3
===============

Release 1.3 is signed off at commit a74445c, on both levels, in the clean clone of R26.
Its layouts are those of releases 1.1 and 1.2, byte for byte. Against release 1.2
(commit 30fb2f9, R24 and R25) it adds the slice's written coverage exclusion of the byte
sum's saturation, the one point that no bench run reaches, so that the coverage runs of
both levels count every line and branch that is not excluded with its reason.

The records and documents that came after a74445c, up to the commit that carries this
record, change no file that a layout, a sign-off run or a hand-off view reads.

What the release holds and how to rebuild it
--------------------------------------------

The release holds what release 1.2 held (R25). The hand-off views are built and not
committed: for each level the GDS, the LEF, Liberty at SS, TT and FF (one corner a run),
the netlist with and without supplies, the SPEF of each corner and the SDC of both
modes, with a manifest of their sums and commit, under ``build/handoff/LEVEL``
(Integration notes, section Hand-off views).

From a clean checkout of a74445c, with the tools that the README names:

- ``make signoff`` lays both levels out, runs the sign-off command on the slice and then
  on the engine and runs the own checks (R26 took 40 minutes on 15 cores).
- ``make handoff`` then writes the hand-off views.
- ``.ci/run`` runs ``make ci``, the continuous integration's test command (about 8
  minutes).

Release runs
------------

``signoff run --release`` ran on both levels in the clone of R26, after its whole runs,
with the lock compared, and ``make handoff`` then built every view there (manifest
commit a74445c). The release bars allow nothing open, and both levels pass them. The
three steps together took 1,185 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_port_to_write_cycles=6 synth_cells=10240 die_area_um2=15147 core_area_um2=6825.1 ...
   SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=309.43 period_ns=1 setup_slack_ns=0.007585 hold_slack_ns=0.009329 ...
   SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs
   PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs

The last two lines are the hand-off's withdrawn-master checks, of the slice's four
files and then the engine's. The engine's release report gives the README's slew, port
skew and IR figures unchanged: worst slew 314.7 ps at ``u_pass_through.east_stage[267]``,
port skew 29.1 ps at TT and 28.2 ps at SS, and drops of 1.50% (VDD) and 1.77% (VSS).
