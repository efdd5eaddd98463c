R32 ``make signoff`` from a clean checkout of f6050b5: the top's bench sees the walk
===================================================================================

Commit f6050b5 is R30's commit 01f9ebf with one change that the sign-off runs read: the
ECO's bench patch gives the top's bench a run, ``dormant``, placed after ``epoch_wrap``
in its run list (``designs/fae_engine_eco.json``), and the pending row of the top's
control mutants is removed. The RTL, the scripts, the constraints and release 1.3's bench
are those of R30. A clean clone was built with ``make signoff`` (75 minutes on 15 cores,
with ``.ci/run`` on another clean clone of the same commit beside it for its first 13
minutes, which passed 13 of 13 steps in 777 s with an empty home folder).

The ``dormant`` run
-------------------

Every flow gets a bin in one epoch, and then 8,592 one-tick epochs end with no traffic,
so that every scan is abandoned and a slice can clear a dormant record only by the slot
that the Interface specification (section Epochs) has it take after 4,096 epoch ends
without a completed check. ``exp_ready`` is held low for the last 200 of those cycles,
so that no scan completes in the cycles without ends that follow. A load of
``EPOCH_NOW`` with the number whose bins share the ring position of the first epoch then
makes every record's stored bins visible to ``RECORD_READ``: a cleared record reads zero,
one that still holds its bins reads them. Each slice must have cleared at least two
records. The load after traffic is outside the rule that ``EPOCH_NOW`` is written only
before the first update, and the bench uses it only to look into the slices, as the
slice bench's time jump does; the test is the last of its run, since the model does
not follow what the load shows.

On the patched RTL each slice shows 30 records cleared and 226 still live, with seeds 1
to 3: two by forced slots and the rest by the walk's free-slot visits in the cycles
without ends that the load takes. On copies of the RTL with the mutation in the module,
and so in all four slices, engine mutant 95 (no forced visit loaded) leaves one record
cleared in each slice and fails, and mutant 107 (a forced visit loaded only beside a
record read request) stops the record reads and fails. The sign-off run's mutants check,
which mutates one instance, catches both. Without the 200 stalled cycles, the
scans that complete after the last end cleared records in mutant 95 too (5 a slice), so
the stall is what makes the count the walk's. The run adds about 88,000 cycles, 2.1 s of
the simulator's time, to the top's bench.

Release 1.3
-----------

Both levels end in SIGNOFF PASS with the lock compared, every own check passes, and the
routed DEFs are byte for byte those of R26 and R30 (the top's ``final.def`` sha256
0122156f..., the slice's ``5_route.def`` 1baf3ac4...). The figures equal R30's.

.. code-block:: text

   PASS slice_layout (134 s)
   PASS engine_layout (991 s)
   PASS slice_signoff (258 s)
   SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS engine_signoff (844 s)
   SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS own_checks (407 s)
   PASS flat_timing func: worst slack setup SS 20.84, hold SS 36.02, hold FF 9.12 ps
   SCAN PASS: 64 chains, longest 383, 7041 bits compared

Release 1.4
-----------

The ECO stage gives R29's and R30's database again (``eco.def`` sha256 b0fe7b47...).
The slice's ECO run ends SIGNOFF OPEN on its three size goals alone. The top's ECO run
passes its mutants check and ends SIGNOFF OPEN on its levels check alone, which reads the
slice's open verdict. Every locked limit passes at both levels, the lock compared.

.. code-block:: text

   PASS eco_slice_layout (169 s)
   PASS eco_cones: 3944 endpoints as in the new netlist
   PASS eco_except: signoff/fae_slice_eco.except.toml names the ECO's removed and added cells
   PASS eco_slice_signoff (347 s)
   OPEN  goals        5 of 8 items passed, 0 s
           fail cells_added: 742 (at most 600) [open: ...]
           fail cells_removed: 249 (at most 200) [open: ...]
           fail nets_rerouted: 1948 (at most 1000) [open: ...]
   SIGNOFF OPEN fae_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   PASS eco_engine_signoff (883 s)
   PASS  bench        16 of 16 items passed, 86 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 879 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN fae_engine_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   PASS eco_own_checks (482 s)
   PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
   PASS slvt_share: worst 6.7% (at most 28%): final.v 6.7% (907 of 13625); final.v 2.6% (853 of 33180)
   PASS ir_sum: worst VSS 1.98% (at most 2.5%): VDD 0.142 + 1.56 = 1.7%, VSS 0.143 + 1.84 = 1.98%
   PASS flat_timing func: worst slack setup SS 25.03, hold SS 36.02, hold FF 9.12 ps
   PASS view_compare: 8 arc groups within 5 ps
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 64 chains, longest 400, 8017 bits compared
   signoff: 9 passed, 0 failed

Every figure of both ECO levels equals R30's (setup +25.0 and +7.6 ps, hold +9.1 and
+9.3 ps, power 59.2 and 318.8 mW, slew 211.7 and 314.7 ps, port skew 14.6 and 29.1 ps),
and both runs pass their ``record`` check against ``runs/signoff.csv``.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - R30
     - R32
   * - Slice ECO, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Top ECO, all (at least 26 of 30)
     - 27 of 30
     - 27 of 30 (one set aside as a RAM's idle pins)
   * - Top ECO, control (at least 14 of 20)
     - 13 of 20, open
     - 15 of 20, passes

The top's survivors are now engine 7 and 18 (R23's, with its reasons), 25 in the all
draw, and 91, 92, 96, 102 and 109 in the control draw. None of them breaks the
specification's bound or shows at a port within it:

- 25 (the walk's free-slot select held low) and 109 (no clear ever set pending, which
  also stops the scanner's own clears) leave the forced slots, which clear a dormant
  record without the scanner's clear, so every dormant record is still cleared within
  the bound (256 forced slots take about 1.06 million epoch ends, against 2^21). In the
  ``dormant`` run they clear exactly the two records of the forced slots in each slice,
  as the bench's count of at least two allows. The slice bench's ``dormant_stall``
  catches both (R30).
- 91 (the clear's pending flag not reset), 92 (every write in the clear's capture cycle
  refusing it), 96 (the epoch macro enabled in every cycle) and 102 (the capture's kill
  flag held low) pass the slice bench too, for the reasons that R30 gives: a clear left
  pending by a reset lands on a record that the sweep has written empty, a refused clear
  is repeated, a spurious read of the epoch macro changes no value that a stage samples,
  and the kill flag matters only for a write in the read's own cycle, which leaves a
  record that is not dormant.

What is open
------------

The slice ECO's three size goals (``signoff/pending``, attempts in R29) and, through
them, the top's levels check. Release 1.3 stays signed off.
