R10 Slice sign-off on its final GDS
===================================

The slice's GDS was streamed again after R06, with the streaming script that also
counts the cells a block's own drawing brings, so the top's ``levels`` check no longer
found a slice run that had judged that GDS (R08). The whole sign-off run of the slice
was repeated on the same layout at commit 558b197, with ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals R06's: setup +73.5 ps at SS, hold +3.3 ps at FF, 0.14% of IR drop,
56.8 mW on the workload. ``runs/signoff.csv`` holds them.
