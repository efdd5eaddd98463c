R30 ``make signoff`` from a clean checkout of 01f9ebf: release 1.3 and its ECO
===============================================================================

Commit 01f9ebf holds release 1.3's frozen sources, scripts and configurations, and release
1.4's ECO: the patches under ``eco/``, the ECO stage, its configurations, goals and
pending rows. A clean clone was built with ``make signoff`` (73 minutes on 15 cores, with
``.ci/run`` on another clean clone beside it for its first 12 minutes, which passed 13 of
13 steps with an empty home folder). ``tests/signoff.sh`` first rebuilds release 1.3 and
signs it off, then runs the ECO of both levels, their sign-off runs and the own checks
on the ECO's databases.

Release 1.3
-----------

Both levels end in SIGNOFF PASS with the lock compared, every own check passes, and the
routed DEFs of both levels are the same, byte for byte, as those of R26 (``final.def``
sha256 0122156f..., the slice's ``5_route.def`` 1baf3ac4...). Every figure equals R26's.

.. code-block:: text

   PASS slice_layout (115 s)
   PASS engine_layout (875 s)
   PASS slice_signoff (248 s)
   SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS engine_signoff (861 s)
   SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS own_checks (412 s)
   PASS flat_timing func: worst slack setup SS 20.84, hold SS 36.02, hold FF 9.12 ps
   SCAN PASS: 64 chains, longest 383, 7041 bits compared

Release 1.4
-----------

The ECO stage gives the same database as in R29 (``eco.def`` sha256 b0fe7b47...), and
both equivalence proofs of its netlists against the patched RTL pass. Both ECO levels end
in SIGNOFF OPEN: every check and locked limit passes, the lock compared, and what stays
open is listed in ``signoff/pending``.

.. code-block:: text

   PASS eco_slice_layout (176 s)
   eco: cells added 742 (571 by the edits), removed 249, resized 0, moved 0
   PASS eco_except: signoff/fae_slice_eco.except.toml names the ECO's removed and added cells
   PASS eco_slice_signoff (351 s)
   PASS  frozen       7 of 7 items passed, 64 s
   OPEN  goals        5 of 8 items passed, 0 s
           fail cells_added: 742 (at most 600) [open: ...]
           fail cells_removed: 249 (at most 200) [open: ...]
           fail nets_rerouted: 1948 (at most 1000) [open: ...]
   SIGNOFF OPEN fae_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   PASS eco_engine_signoff (944 s)
   OPEN  mutants      1 of 2 items passed, 941 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   OPEN  levels       0 of 1 items passed, 0 s
           fail fae_slice: build/signoff/fae_slice_eco/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN fae_engine_eco (not signed off): 29 passed; open: mutants, levels; not applicable: antenna, rebuilt, faults
   PASS eco_own_checks (414 s)
   PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
   PASS slvt_share: worst 6.7% (at most 28%): final.v 6.7% (907 of 13625); final.v 2.6% (853 of 33180)
   PASS ir_sum: worst VSS 1.98% (at most 2.5%): VDD 0.142 + 1.56 = 1.7%, VSS 0.143 + 1.84 = 1.98%
   PASS flat_timing func: worst slack setup SS 25.03, hold SS 36.02, hold FF 9.12 ps
   PASS view_compare: 8 arc groups within 5 ps
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 64 chains, longest 400, 8017 bits compared
   signoff: 9 passed, 0 failed

The script's PASS on each sign-off step means that the command ran to its verdict; the
verdicts are the SIGNOFF lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS, slice and top
     - +20.8, +7.6 ps
     - +25.0, +7.6 ps
   * - Hold, slice and top
     - +9.1, +9.3 ps
     - +9.1, +9.3 ps
   * - Power, slice and top (workload)
     - 56.8, 309.4 mW
     - 59.2, 318.8 mW
   * - Static IR drop, slice plus top
     - VDD 0.14 + 1.50%, VSS 0.14 + 1.77%
     - VDD 0.14 + 1.56%, VSS 0.14 + 1.84%
   * - Worst slew at SS, slice and top
     - 213.2, 314.7 ps
     - 211.7, 314.7 ps
   * - Port clock skew, slice (SS) and top (TT)
     - 13.7, 29.1 ps
     - 14.6, 29.1 ps
   * - SLVT share, slice
     - 5.4%
     - 6.7%
   * - Updates per cycle, pass-through, port to write
     - 2.000, 2, 6
     - 2.000, 2, 6
   * - Slice coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Slice mutants, all and control
     - R23's
     - 26 of 30, 20 of 20
   * - Clear bound, interval between forced slots (slice bench)
     - no walk
     - 1,058,931 and 4,120 epoch ends

The slice's frozen check keeps its ports, pins and their order, the outline, every
start cell's place and the clock tree, but for the 249 removed cells and 28 new
registers that the committed exception list names. The top's frozen check keeps its
ports, netlist, clock tree and logic against release 1.3's routed netlist, with 0 cells
added, removed or resized, and its routed DEF is release 1.3's own file.

Surviving mutants
-----------------

The slice's draw has four survivors, none of which a port-level test can show.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run shows it
   * - slice 6
     - the clear's check for an update in the read or merge stage removed
     - That update read the epoch word before the clear and rewrites it whole after it,
       and the next issue of the record takes the update's word by forwarding
   * - slice 15
     - the scanner's test that a bin lies within the ring removed
     - As R23 gives: a scan is abandoned before it could read a record last written
       ``BINS`` or more epochs after its epoch
   * - slice 16
     - a write in a scan or walk read's own cycle no longer kills its clear
     - A write in a slot that leaves the epoch macro free writes bins only, so its record
       already holds the current epoch and is not dormant
   * - slice 23
     - the read stage's epoch-write flag not reset
     - As R23's slice 20: only a reset of a single cycle shows it, and the minimum is 8

The top's draws have ten survivors. Engine 7 and 18 are R23's, with its reasons. The
other eight lie in the slices' walk and clear and show at the top's ports only after
2^27 epoch ends, since ``EPOCH_NOW`` may be written only before the first update. Seven
of them are in the control draw, which catches 13 of 20, so that item is open. Each was
tried on a mutated copy of
the patched RTL against the slice testbench: engine 25 (the walk's free-slot select held
low) and 109 (no clear ever set pending) fail ``+test=dormant_stall``, and engine 95 and
107 (no forced visit loaded) fail ``+test=dormant_idle``, ``dormant_starve``,
``walk_hazard`` and ``walk_reset``. Engine 91 (the clear's pending flag not reset), 92
(every write in the clear's capture cycle refusing it), 96 (the epoch macro enabled in
every cycle) and 102 (the capture's kill flag held low) pass every slice run too. A
clear left pending by a reset lands on a record that the sweep has written empty, a
refused clear is repeated by the walk, a spurious read of the epoch macro changes no
value that a stage samples, and the kill flag matters only for a write in the read's own
cycle, which as for slice 16 leaves a record that is not dormant.

Release 1.3's own survivors are still R23's eleven, because its bench is frozen. The
kinds among them that needed the epoch number to wrap (a skipped clear, a clear started
beside an update) are caught in release 1.4 by the slice bench's time jump, as the slice
draw's 25 and 98 show, and as the mutated copies of the top's 95, 107 and 109 show.
