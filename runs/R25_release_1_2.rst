R25 Release 1.2
===============

Release 1.2 is signed off at commit 30fb2f9, on both levels, in the clean clone of R24.
Its layouts are those of release 1.1 (commit 8d817b7, R21 and R22), byte for byte. Against
that release it adds:

- the engine bench test ``fab_reset_key``, which covers the engine's last two branches
  (R24),
- a SPEF for each corner among the hand-off views, and the withdrawn-master check of
  each level's hand-off LEF, netlists and GDS before its manifest is written,
- the withdrawn-master check of the slice's abstract and both levels' GDS in ``make
  check-own``, and bad inputs for the placement gate and the stage-log check of
  constraints,
- the installation of the Debian packages that ``.ci/run`` uses,
- corrected comments in the layout scripts and constraints, and documents that state the
  open short-epoch case (Design review, case 21).

The records and documents that came after 30fb2f9, up to the commit that carries this
record, change no file that a layout, a sign-off run or a hand-off view reads.

What the release holds and how to rebuild it
--------------------------------------------

The release holds what release 1.1 held (R22), with a SPEF for each corner in place of
one. The hand-off views are built and not
committed: for each level the GDS, the LEF, Liberty at SS, TT and FF, the netlist with
and without supplies, the SPEF of each corner and the SDC of both modes, with a manifest
of their sums and commit, under ``build/handoff/LEVEL`` (Integration notes, section
Hand-off views).

From a clean checkout of 30fb2f9, with the tools that the README names:

- ``make signoff`` lays both levels out, runs the sign-off command on the slice and then
  on the engine and runs the own checks (R24 took 53 minutes on 15 cores).
- ``make handoff`` then writes the hand-off views.
- ``.ci/run`` runs ``make ci``, the continuous integration's test command (about 10
  minutes).

Release runs
------------

``signoff run --release`` ran on both levels in the clone of R24, after its whole runs,
with the lock compared, and ``make handoff`` then built every view there (manifest
commit 30fb2f9). The release bars allow nothing open, and both levels pass them. The
three steps together took 1,400 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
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
files and then the engine's.
