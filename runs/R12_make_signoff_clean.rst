R12 make signoff from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit c48eebc with an empty build folder, on
the machine's tools alone. It built both levels to GDS, ran the sign-off command on the
slice and then on the engine, and ran the own checks.

.. code-block:: text

   PASS slice_layout (67 s)
   PASS engine_layout (301 s)
   PASS slice_signoff (301 s)
   SIGNOFF PASS fae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN fae_engine (not signed off): 26 passed; open: crossings, ir, electrical
   FAIL flat_timing func: negative slack in hold SS, hold FF: setup SS 86.04, hold SS -5.65, hold FF -29.69 ps
   FAIL scan_shift: cannot write the bench, chains that end elsewhere than a scan_out port: 0, 1, 2
   signoff: 4 passed, 1 failed

Both sign-off runs passed their ``record`` check against ``runs/signoff.csv`` (15 and 17
figures within 2%), so the clean build gives the layouts of R09 and R10 again. The lock
check had no copy of the locked limits beside the clone to compare with and was not applicable there. The
failing own checks are the two listed in ``signoff/pending``.
