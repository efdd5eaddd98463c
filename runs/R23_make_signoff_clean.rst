R23 ``make signoff`` from a clean checkout of 1eaad8f
=====================================================

Against release 1.1, commit 1eaad8f changes only comments in the layout scripts and
constraints, the withdrawn-master check (which now also reads the slice's abstract and
both levels' GDS), the hand-off's SPEF (one file for each corner), the checks' bad
inputs, the stage-log check of constraints (now a script) and the continuous
integration's package installation. A clean clone of it was built with ``make signoff``
(51 minutes on 15 cores, with the continuous integration's ``.ci/run`` beside it for its
first 9 minutes, which passed 10 of 10 steps). Both levels end in SIGNOFF PASS,
every own check passes, and the routed DEFs of both levels are the same, byte for byte,
as those of release 1.1 (R21). The clone had no lock folder beside it, so both runs list
``lock`` as not applicable. ``signoff lock`` on the same clone, with the lock linked in,
passed.

.. code-block:: text

   PASS slice_layout (128 s)
   PASS engine_layout (1087 s)
   PASS slice_signoff (299 s)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS engine_signoff (1020 s)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=309.43 period_ns=1 setup_slack_ns=0.007585 hold_slack_ns=0.009329 ...
   SIGNOFF PASS fae_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS own_checks (536 s)
   PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
   PASS slvt_share: worst 5.4% (at most 28%): final.v 5.4% (711 of 13132); final.v 2.6% (853 of 33180)
   PASS ir_sum: worst VSS 1.91% (at most 2.5%): VDD 0.141 + 1.5 = 1.64%, VSS 0.142 + 1.77 = 1.91%
   PASS flat_timing func: worst slack setup SS 20.84, hold SS 36.02, hold FF 9.12 ps
   PASS flat_timing shift: worst slack setup SS 9020.84, hold SS 36.02, hold FF 9.12 ps
   PASS view_compare: 8 arc groups within 5 ps
   signoff: 5 passed, 0 failed

The withdrawn ``fakeram_256x128`` is in none of the 36 inputs of its check: both levels'
synthesized netlists, routed DEFs, sign-off databases and netlists, the slice's abstract,
both levels' GDS and the LEFs of the run-time platform.

Clock arrival and slew
----------------------

The port skew items of the ``func`` mode, as the sign-off report gives them:

.. code-block:: text

   fae_slice  port_skew/func/SS/clk_core  0.013657 ns (at most 0.05), u_input.gen_entry[0].entry[95]$_SDFF_PP0_/CLK at 0.357, mean 0.3707
   fae_slice  port_skew/func/TT/clk_core  0.01048 ns (at most 0.05)
   fae_slice  port_skew/func/FF/clk_core  0.0090383 ns (at most 0.05)
   fae_engine port_skew/func/SS/clk_core  0.028215 ns (at most 0.05), u_pass_through.east_stage[342]$_DFF_P_/CLK at 0.5502, mean 0.522
   fae_engine port_skew/func/TT/clk_core  0.029072 ns (at most 0.05)
   fae_engine port_skew/func/FF/clk_core  0.028991 ns (at most 0.05)
   fae_engine port_skew/func/SS/clk_fab   0.0032805 ns (at most 0.125)
   fae_slice  slew/func/SS  0 pins over; worst _11880_/Y 0.2132 ns (at most 0.32)
   fae_engine slew/func/SS  0 pins over; worst u_pass_through.east_stage[267]$_DFF_P_/D 0.3147 ns (at most 0.32)

Mutants
-------

The mutant check passed on both levels: the slice caught 27 of 30 (90%) and 18 of 20 in
control logic (90%), the engine 28 of 30 (93.3%, one set aside) and 16 of 20 in control
logic (80%, one proved equivalent). The draw has moved since R07 with the RTL changes of
R15, so each survivor of this draw is listed with the reason that no bench run shows it.

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Change
     - Why no run shows it
   * - engine 7
     - the export port stage's ``read_held`` keeps its value through a reset
     - Every core reset lasts at least two edges. The first clears the queue's count,
       so no read is issued at the second, which clears ``read_held``
   * - engine 18
     - a merge unit's read-data and result registers not reset
     - Both are loaded by their own enable before any use, and no update is in flight
       after a reset, so no stale result is forwarded
   * - slice 20
     - the read stage's epoch-write flag not reset
     - It follows the read stage's valid flag, which is reset, so the second edge of
       every reset clears it, and every reset lasts at least two edges
   * - engine 91
     - the dormant-record clear's pending and killed flags not reset
     - A clear left pending by a reset issues only after the reset sweep, onto a record
       that the sweep has written empty, unless an update writes that record first,
       which kills the clear
   * - engine 92, 99, 105; slice 105, 109
     - the dormant-record clear skipped, or started while an update is in flight
     - A skipped clear shows only when the epoch number wraps, after 2^27 epoch ends,
       at least 134 million cycles at the slice's port. A clear that meets an update
       lands on a dormant record, whose epoch word the update rewrites whole
   * - slice 6
     - the clear's check for an update in the read or merge stage removed
     - As for slice 105: the update rewrites the dormant record's epoch word whole
   * - slice 15
     - the scanner's test that a bin lies within the ring removed
     - A scan of epoch E is abandoned when the end of epoch E+BINS-1 arrives, so it never
       reads a record last written ``BINS`` or more epochs after E

Coverage
--------

The slice's lines are all covered and 108 of its 109 branches, the exception being
``rtl/fae_slice_merge.v`` line 63. The engine's lines are 99.26% covered (670 of 675)
and its branches 99.39% (327 of 329), with written exclusions for the counts that no run
reaches. The two engine branches left are in ``rtl/fae_command_unit.v`` (lines 103 and
127): a key access that the AHB side's reset withdraws while it waits for the key
table's grant. No test reaches them at this commit.
