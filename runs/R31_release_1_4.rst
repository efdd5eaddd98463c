R31 Release 1.4, not signed off
===============================

Release 1.4 is release 1.3 with the dormancy walk, brought in by the ECO of commit
01f9ebf and built in the clean clone of R30. Its sign-off runs end SIGNOFF OPEN on both
levels (R30), so it is not signed off, and its release runs fail on the items that stay
open. It goes out from the best routed database, which is R30's, with these items
stated in the README, the integration notes and ``signoff/pending``.

Release runs
------------

``signoff run --release`` ran on both ECO configurations in the clone of R30, after its
whole runs, with the lock compared. The release bars allow nothing open.

.. code-block:: text

   FAIL  goals        5 of 8 items passed, 0 s
           fail cells_added: 742 (at most 600) [open: ...]
           fail cells_removed: 249 (at most 200) [open: ...]
           fail nets_rerouted: 1948 (at most 1000) [open: ...]
   SIGNOFF FAIL fae_slice_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1043 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   FAIL  levels       0 of 1 items passed, 0 s
           fail fae_slice: build/signoff/fae_slice_eco/report.json says FAIL
   SIGNOFF FAIL fae_engine_eco (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults

Every other check and bar passes at both levels. At release the open rows of
``signoff/pending`` count as failures, and the top's levels check reads the slice's
release verdict.

Hand-off views
--------------

``make handoff-eco`` then built release 1.4's views in the clone of R30, from the ECO's
slice database and the top's release 1.3 database with the ECO's slice views, into
``build/handoff/eco/fae_slice`` and ``build/handoff/eco/fae_engine``: for each level the
GDS, the LEF (the slice's is release 1.3's abstract, byte for byte), Liberty at SS, TT and
FF (one corner a run), the netlist with and without supplies, the SPEF of each corner
and the SDC of both modes, with a manifest. The manifests give commit 4474ead, to which
the clone had moved before the views were written; the files that the views read are
those of 01f9ebf. The release runs and the views together took 1,679 s.

.. code-block:: text

   PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs
   PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs

These are the hand-off's withdrawn-master checks, of the slice's four files and then the
engine's.

What the release holds and how to rebuild it
--------------------------------------------

From a clean checkout of the commit that carries this record, with the tools that the
README names:

- ``make signoff`` rebuilds release 1.3, signs it off, runs the ECO of both levels and
  their sign-off runs and own checks (R30 took 73 minutes on 15 cores).
- ``make handoff-eco`` then writes release 1.4's views under ``build/handoff/eco/``, and
  ``make handoff`` those of release 1.3 under ``build/handoff/``.

``.ci/run`` on a clean clone of 8629fe9, the commit that first carried this record, with
an empty home folder, passed 13 of 13 steps in 674 s, among them the function checks of
release 1.4's patched slice and top.
