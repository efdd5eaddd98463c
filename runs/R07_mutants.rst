R07 Mutants and their survivors
===============================

The sign-off command's mutant check passed on both levels (slice 86.7% of all and 85%
in control logic, at commit bb56aca), but left seven survivors in the slice and nine in
the engine. Every survivor got a better test or a reason why no port can show it. The
draw is the same from run to run, so the same mutants were run again after commit
fa8b6b1.

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Change
     - Outcome
   * - slice 22
     - one bit of the scanner's clear-cancel compare stuck
     - caught by ``race``, now on two records that differ in that bit
   * - slice 103
     - overrun flag set on a record read response
     - caught by every run: only an end of scan may carry the flag
   * - engine 6
     - bit 24 of a byte sum's input stuck, in bin 2
     - caught by ``values``, which now passes 2^25 bytes in bin 2 of two more slices
   * - engine 27, 110
     - a queue's room limit or its close-count clear wrong
     - caught by ``workload``, whose bursts send both lanes to one slice for up to three
       cycles at 2.000 updates a cycle
   * - slice 6, 15; engine 99
     - scanner guards that no reachable state exercises
     - not caught: a clear meets an update only on a dormant record, whose epoch word
       the update rewrites whole, and a scan is never ``BINS`` epochs behind its read
   * - slice 20; engine 18, 28, 91
     - a lost reset on a register that is rewritten before use
     - not caught: every reset lasts at least two edges, which clear it through a
       register that does reset
   * - slice 105, 109; engine 92, 105
     - the clearing of dormant records dropped or skipped
     - not caught: such a record differs from a cleared one only after the epoch number
       wraps, 2^27 epoch ends after a reset, which no bench run reaches

The workload's bursts hold the design to its measured margin. The engine keeps two
updates a cycle while both lanes send to one slice for at most three cycles in a row,
and four cycles in a row lower the rate to 1.78.

The RTL change to the export queue after R08 moved the draw, and R09's run left one new
survivor: ``fae_update_queue.v`` line 91, ``~any_write`` stuck at 1 in ``stay_close``,
which counts an epoch end twice when it meets a write to a queue that holds one entry
and does not pop. ``epoch_close`` now sweeps an epoch end over that cycle on slice 3;
on a mutated copy of the RTL it fails with the update counted one epoch late, and on
the RTL it passes. Every later whole sign-off run repeats the mutant check. After the
RTL changes of R15 the draw moved again, and R23 lists the survivors of that draw.
