Release notes
=============

Every release of ``fae_engine`` is the same block of four ``fae_slice`` placements and a
top. Releases 1.1 to 1.6 share one floorplan: the 440 x 178 um die, the 187 x 81 um
slices, the pins, the macro places, the 11.976 um channels and the supply grid. Release
1.4 changes release 1.3's routed slice by a functional ECO, and releases 1.5 and 1.6 lay
out release 1.4's function afresh. Release 1.7 lays out release 1.6's function at three
bins in a smaller floorplan of the same arrangement. Each run named below has its record
under ``runs/``, and the run table gives its commit.

Flat timing figures come from the project's own check across the hierarchy, which times
paths between registers and macros through the slices' routed netlists. Port paths are
judged by each level's sign-off run. Figures that pass through an SRAM or a register file
are estimates, because the kit's views of these macros have a typical corner only and are
used at every corner with a 10% derate. Power figures rest on the same views, which book
the same energy on every clock-pin edge whether the macro is enabled or not.

Repairs in every release
------------------------

Releases 1.3 to 1.7 share three repairs of the RTL (commit eab9032), and each was laid out
or ECOed again with them in the clean ``make signoff`` of R48 (commit 27b9ad6). The clean
``make signoff`` of R51 (commit e85683c), in which the 1,100 MHz top's routing stage makes
two more edits of its own (R50), signs off releases 1.3, 1.5, 1.6 and 1.7:

- A record read response takes no output credit, and the top returns none for it. Before,
  ``RECORD_READ`` stayed busy for as long as ``exp_ready`` was held low once the export
  queue and the slices' record buffers had filled, and every other command was refused.
- An epoch end in the cycle of an ``EPOCH_NOW`` load counts from the loaded value in the
  top, as it already did in the slices. Before, the top dropped that end while the slices
  counted it, so every record was labelled one epoch later than ``EPOCH_NOW`` showed.
- ``REG_WRITE`` and ``KEY_WRITE`` load zeros into ``RESP0`` to ``RESP4``. Before, the
  words kept the previous read's response.

The layouts are new. R51 routed releases 1.3, 1.6 and 1.7 to R48's DEFs byte for byte,
with the same sign-off figures, so their figures below are R48's; release 1.5's are R51's.
Release 1.4 remains an ECO of release 1.3's routed slice, now the repaired one, and its
ECO ran again in R49 after a fix to the new registers' clock leaves, and again in R51 with
the same figures. The release runs were not repeated on the repaired layouts.

Release 1.7
-----------

Release 1.7 is the three-bin derivative, for 1.0 GHz chips whose collector drains the
export stream every epoch and needs three epochs of history (Design plan, Three-bin
derivative (release 1.7)). It is release 1.6's function with ``BINS`` = 3 as the default of
``fae_engine`` and ``fae_slice``, from three patches under ``3bin/`` that ``make 3bin-tree``
applies after release 1.6's. Each slice holds six bin macros and the epoch macro, and the
engine 36 macros. Both levels are laid out afresh at 1.0 GHz with release 1.6's scripts and
constraints in a smaller outline that enters the floorplans as settings: a slice of
143.848 x 84 um and a die of 353.696 x 184 um. Its configurations are
``signoff/fae_slice_3bin.toml`` and ``signoff/fae_engine_3bin.toml``, with release 1.6's
limits and the goals below.

- The model and the slice benches take ``BINS`` = 3. Two numbers of the engine bench's run
  ``epoch_close`` that stood for ``BINS`` = 4 are written as ``BINS - 1``, and ``make
  check-bench-patch`` shows that the patched benches at 4 draw the locked benches' stimulus
  and give their figures.
- The macro enable check takes ``BINS`` from the build and passes at 3, and its self-test
  fails on release 1.4's function at 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - R43
     - a0aed6a
     - The derivative's benches, enable check and equivalence pass. The outline is derived
       from the synthesized count, a slice starts at 52.8% utilization, every path class
       closes after the tree, and the bus's slew estimate keeps the three repeaters.
   * - R44
     - a0aed6a (layouts), 7c5a517 and 321bd34 (recorded)
     - Both levels meet their outline and power goals and every check but the slice's
       mutants, which end at 25 of 30 against 85% (open), so the top's levels check is
       open too.
   * - R45
     - 3738298
     - A ``make signoff`` from a clean checkout of releases 1.3 to 1.7 ends SIGNOFF PASS on
       both release 1.7 levels and on 1.3, 1.5 and 1.6, with 1.4 as before, in 216
       minutes.
   * - R46
     - 3738298, 13e50bb, f5a8462
     - The extra saturation bench brings the slice's draw to 26 of 30. The slice's release
       run fails on the mutant bar alone, the top's release run passes, and the hand-off
       views are built.
   * - R48
     - 27b9ad6
     - Laid out again with the repairs in a ``make signoff`` from a clean checkout, both
       levels end SIGNOFF PASS with their area and power goals, every own check, the
       enable check at three bins and the bench patch check.
   * - R51
     - e85683c
     - The same in a second clean ``make signoff``, on R48's routed DEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.7 (R48)
     - Release 1.6 (R48)
   * - Slice outline
     - at most 12,500 um2
     - 12,083 um2
     - 15,147 um2
   * - Engine outline
     - at most 67,500 um2
     - 65,080 um2
     - 78,320 um2
   * - Slice power on ``scan_full``
     - at most 37.5 mW
     - 35.08 mW (gating alone, the plan's estimate: about 41.5 mW)
     - 42.88 mW
   * - Engine power on ``workload``
     - at most 212.0 mW
     - 197.63 mW (gating alone: about 226 mW)
     - 232.04 mW

Release 1.7 is signed off with the repairs: the clean ``make signoff`` of R48, and again
that of R51, ends SIGNOFF PASS on both levels with their area and power goals (slice 12,083 um2 and 35.08 mW, engine
65,080 um2 and 197.63 mW), every own check, the enable check at three bins and the bench
patch check. Its release run is not repeated on the repaired layout. Before the
repairs, the slice's release run failed on the mutant bar alone (R46): one survivor of the
draw at ``BINS`` = 3, bit 38 of bin 2's latency sum held low, shows only with a saturated
sum in bin 2, while every test of the locked slice bench starts at epoch 0 and saturates
bin 0 alone. An extra bench of the slice, ``tests/fae_slice_saturate_tb.sv``, saturates
the latency sum in each ring position in turn and catches it, so the draw reaches 26 of
30 in a sign-off run, again in R48, while a release run counts the locked bench alone,
25 of 30.

Release 1.6
-----------

Release 1.6 recovers power at 1.0 GHz (Design plan, Power recovery (release 1.6)). It
has release 1.4's function, dormancy walk included, with a further patch under ``lp/``
that ``make lp-tree`` applies after the ECO's patches:

- an update enables only its current bin pair and the epoch macro,
- a record read enables only the pair that it reads,
- forwarding is per bin,
- every SRAM clock pin is gated by its macro's own enable through the clock-gate wrapper.

The Interface specification (Memory accesses) states which macros each operation
enables, and ``make check-enables`` compares every enable and clock edge with it in
simulation. Both levels are laid out afresh at 1.0 GHz in release 1.3's outlines, macro
and pin places, channels and grid, with their own configurations
(``signoff/fae_slice_lp.toml``, ``signoff/fae_engine_lp.toml``) and locked power goals of
47.0 mW for the slice on ``scan_full`` and 255.0 mW for the engine on ``workload``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - R39
     - d06fee3
     - The patch passes the slice bench, coverage, mutants, equivalence and the enable
       check. Every macro gate's enable closes after the tree, and a slice starts at 53.7%
       utilization.
   * - R40
     - d06fee3 (slice), 545acbf (top), 2e7ec00 (recorded)
     - Both levels end SIGNOFF PASS, the top after two attempts.
   * - R41
     - 2e7ec00
     - A ``make signoff`` from a clean checkout runs 18 of 18 steps in 172 minutes on 15
       cores. Both release 1.6 configurations end SIGNOFF PASS with their power goals,
       every own check and the enable check. Releases 1.3 and 1.5 end SIGNOFF PASS with
       their routed DEFs byte for byte R36's, and release 1.4's ECO database is R36's
       with the same verdicts.
   * - R42
     - 2e7ec00
     - The release runs pass and ``make lp-handoff`` builds the hand-off views.
   * - R48
     - 27b9ad6
     - Laid out again with the repairs in a ``make signoff`` from a clean checkout, both
       levels end SIGNOFF PASS with their power goals, every own check and the enable
       check.
   * - R51
     - e85683c
     - The same in a second clean ``make signoff``, on R48's routed DEFs.

The top's first sign-off in R40 failed only the slew limit, at 7 pins of the scan enable
tree (up to 407 ps against 320 ps) behind two ``HB1xp67`` delay cells that the routing
stage's repair had put in the tree. We made that tree's delay cells buffers again after
the repair (``ENABLE_TREE_BUFFERS``, commit 545acbf), as the 1,100 MHz grade does, and the
second attempt passed.

Power by level and group at 1.0 GHz, at TT from the sign-off runs, against release 1.4
on the same runs:

.. list-table::
   :header-rows: 1

   * - Level and group
     - Release 1.4 (R38)
     - Release 1.6 (R40)
   * - Slice, cells
     - 4.18 mW
     - 3.48 mW
   * - Slice, bin macros from the views
     - 22.89 mW
     - 6.90 mW
   * - Slice, epoch macro from the view
     - 2.83 mW
     - 2.43 mW
   * - Slice, fixed macro figures
     - 30.00 mW
     - 30.00 mW
   * - **Slice on scan_full**
     - **59.89 mW**
     - **42.81 mW**
   * - Top alone, cells
     - 24.79 mW
     - 24.02 mW
   * - Top alone, export register files from the views
     - 22.06 mW
     - 10.49 mW
   * - Top alone, key macros from the views
     - 11.30 mW
     - 1.80 mW
   * - Top alone, fixed macro figures
     - 24.00 mW
     - 24.00 mW
   * - **Engine on workload, four slices at their own figure**
     - **321.70 mW**
     - **231.54 mW**

The slice's cells also take less, since the read registers of the bins that are not read
see no new data. The export register files keep about half their view power, because
each port is enabled in 46% of the workload's cycles. With a compiled SRAM whose clock
power follows its enable, the gates would save less and the narrower reads about the
same.

Figures of release 1.6 (R48, commit 27b9ad6):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - Updates per cycle, pass-through, port to record write
     - 2.000, 2 cycles, 6 cycles
   * - Setup at SS with OCV
     - slice +32.6 ps, top +35.2 ps, flat +55.1 ps
   * - Hold at SS and FF
     - slice +11.9 ps, top +7.7 ps, flat +7.7 ps
   * - Static IR drop, slice + top
     - VDD 0.10% + 1.13%, VSS 0.10% + 1.34%
   * - Slew at SS
     - slice 203.2 ps, top 301.9 ps
   * - Clock arrival at port registers
     - slice 12.5 ps, top 25.3 ps (FF)
   * - SLVT share of cells
     - slice 7.8%, top 0.7%
   * - Starting utilization of a slice
     - 53.7% (R47)
   * - Cells at synthesis
     - 10,483 per slice, 20,894 at the top
   * - Macros
     - 44 in release 1.3's places, each clock pin behind its own gate
   * - Withdrawn master
     - in none of 36 inputs
   * - Mutants caught, all and control
     - slice 26 and 20, top 27 and 15
   * - Power
     - slice 42.88 mW on ``scan_full``, engine 232.04 mW on ``workload``
   * - Dormant records cleared
     - within 1,058,931 epoch ends (``bench_clear_bound_ends``)

The top's mutant survivors in R40 are R32's list at new numbers, and R32's survivor 109 is
caught. Survivor 96 holds the epoch macro's enable high in every cycle, which no port
shows, and the enable check catches it.

Release 1.5
-----------

Release 1.5 is a faster grade of the engine, for chips whose ingress pipelines run
``clk_core`` at 1,100 MHz (Design plan, Faster speed grade). It has release 1.4's
function, dormancy walk included, laid out afresh at a 909 ps period with release 1.3's
outlines, macro and pin places, channels and grid. Its configurations and limits are its
own (``signoff/fae_slice_1100.toml``, ``signoff/fae_engine_1100.toml``). The port delays
outside the engine are the requirements' own, and the slice's boundary is split at 360 ps
outside the slice. Every class of paths closed with placement, sizing and Vt, so the
grade has no RTL change of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - R34
     - d0c8f7a
     - Synthesis, placement and the clock tree close every class of paths with no RTL
       change. A slice starts at 53.7% utilization.
   * - R35
     - 1068c73 (layouts), 67a5db7 (recorded)
     - Both levels end SIGNOFF PASS, the top after four attempts, and every own check
       passes.
   * - R36
     - 67a5db7
     - A ``make signoff`` from a clean checkout runs 14 of 14 steps in 126 minutes on 15
       cores. Both grade configurations end SIGNOFF PASS with every own check passing on
       their databases. Release 1.3 still ends SIGNOFF PASS on both levels with its
       routed DEFs byte for byte R26's, and release 1.4's ECO database is R32's with the
       same verdicts.
   * - R37
     - 67a5db7
     - The grade's release runs pass and ``make grade-handoff`` builds its hand-off views.
   * - R47
     - eab9032 to 27b9ad6
     - With the repairs the top's first detailed routing call leaves 67 violations at the
       key macros' corners. Further calls from the same wires close it, and the routing
       stage now makes them.
   * - R48
     - 27b9ad6
     - The slice ends SIGNOFF PASS. The top ends SIGNOFF FAIL on port clock skew and
       slew.
   * - R50
     - cbcb448, e85683c
     - The top's routing stage upsizes six clock buffers above the late pass-through
       banks ahead of its timing repair, and repairs slew and capacitance on the
       extracted detailed routes, where nothing was left to repair. The top passes both
       checks in the working build.
   * - R51
     - e85683c
     - Both levels end SIGNOFF PASS in a ``make signoff`` from a clean checkout, with
       every own check passing; the top's routed DEF is R50's.

The top's first sign-off in R35 failed on slew (5 pins of the scan enable tree at up to
461 ps, behind repair buffers that had become delay cells) and on clock slew (67.6 ps at
TT against 60 ps, on five merge registers 86 um from their leaf). Made in placement and
after the tree, the edits changed the routing stage's repair, and the detailed router then
left 975 violations. Both edits were moved after the routing stage's repair
(``ENABLE_TREE_BUFFERS``, ``LEAF_SPAN``), where they leave everything before them as
release 1.3 makes it, and the fourth attempt passed. Release 1.3 leaves both off.

With the repairs the top's sign-off run of R48 failed two checks. The pass-through's 544
east-stage registers were clocked 83.3 ps after the mean at SS, against 45.5 ps: the
level-1 clock net runs from the spine round the upper key macros to the east side, and a
BUFx4 behind that wire's slew took 138 ps. And 8 pins were over the 320 ps slew limit,
worst 494 ps at ``u_slice3/in_close[1]`` behind an INVx1, on nets that the extra detailed
routing calls had lengthened. The routing stage now makes two more edits that only the
grade sets (R50, Design plan, Faster speed grade): ``PORT_SKEW`` makes clock buffers above
late bank registers BUFx12f on the global routes, ahead of the timing repair, and
``ROUTED_REPAIR`` resizes the drivers of pins over their limits on the extracted detailed
routes. Six buffers were upsized, the first detailed routing call left no violation, and
the extracted routes had no pin over a limit. Made after the timing repair, the clock edit
had left setup 48.5 ps short on the global routes. Releases 1.3, 1.6 and 1.7 leave both
off. ``runs/engine_1100_layout.png`` shows the grade's engine.

Figures of release 1.5 (R51, commit e85683c):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - Updates per cycle, pass-through, port to record write
     - 2.000 (bench at 909 ps), 2 cycles, 6 cycles
   * - Setup at SS with OCV
     - slice +7.0 ps, top +8.9 ps, flat +7.0 ps
   * - Hold at SS and FF
     - slice +12.9 ps, top +8.8 ps, flat +8.8 ps
   * - Static IR drop, slice + top
     - VDD 0.16% + 1.71%, VSS 0.16% + 2.01%, with the macros' power scaled by 1.1
   * - Slew at SS
     - slice 217.6 ps, top 264.8 ps
   * - Clock arrival at port registers
     - slice 12.0 ps at SS, top 37.1 ps at FF (23.6 ps at SS), against 45.5 ps
   * - SLVT share of cells
     - slice 9.7%, top 4.8%
   * - Starting utilization of a slice
     - 53.7% (R47)
   * - Cells at synthesis
     - 10,421 per slice and 20,671 at the top
   * - Macros
     - 44, in release 1.3's places
   * - Withdrawn master
     - in none of 36 inputs
   * - Mutants caught, all and control
     - slice 26 and 20, top 27 and 15
   * - Power, slice on ``latency,back_to_back``, top on ``workload``
     - slice 64.89 mW, top 348.42 mW, with the macros' figures scaled by 1.1
   * - Dormant records cleared
     - within 1,058,931 epoch ends (``bench_clear_bound_ends``)

Release 1.4
-----------

Release 1.4 adds a dormancy walk to each slice, so that a flow's old bins can no longer
count as current when the 27-bit epoch number wraps (Design review, case 21). It is a
functional ECO of release 1.3's routed slice. The RTL and bench changes are patches under
``eco/``, and a scripted stage (``make eco``) brings the changed logic into the routed
database with no pin changed and no start cell moved. The top's layout is release 1.3's,
merged again with the changed slice. **Release 1.4 is not signed off.**

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - R28
     - 6f0fd45
     - Long slice runs. Release 1.3 returns an old bin after exactly 2^27 epoch ends, and
       loses 2^27 ends of scan without an overrun flag when the export is stalled.
       Release 1.4 passes the same runs.
   * - R29
     - 9909246
     - The ECO stage, four attempts at a small patch. 742 cells added, 249 removed,
       1,948 nets rerouted, no start cell moved.
   * - R30
     - 01f9ebf
     - A ``make signoff`` from a clean checkout. Release 1.3 ends SIGNOFF PASS on both
       levels and the ECO's configurations end SIGNOFF OPEN, with the top's control
       mutants open at 13 of 20.
   * - R31
     - 01f9ebf
     - The release runs fail on the open items, and ``make handoff-eco`` builds the
       hand-off views.
   * - R32
     - f6050b5
     - A ``make signoff`` from a clean checkout. Release 1.3 rebuilds byte for byte and
       ends SIGNOFF PASS on both levels. The ECO's configurations end SIGNOFF OPEN on the
       size goals alone, and every check and locked limit passes on both ECO levels.
   * - R33
     - f6050b5
     - The release runs fail on the size goals and the top's levels check alone, and the
       hand-off views are built again.
   * - R47
     - ca60fa7
     - The ECO on release 1.3's repaired slice removes gates of other names, so the frozen
       exception list is written again.
   * - R48
     - 27b9ad6
     - The ECO's slice fails the clock check besides its open goals: one leaf took two new
       registers and reached 63.5 ps of clock slew at TT against 60 ps.
   * - R49
     - ce3653a
     - With one new register a leaf, the ECO runs again in R48's clone. The slice ends
       SIGNOFF OPEN on the size goals alone and the top OPEN on its levels check, and
       every own check passes.
   * - R51
     - e85683c
     - The same verdicts and goal figures in a clean ``make signoff``.

What keeps release 1.4 open are the ECO's own size goals, which stand in
``signoff/pending``, and the top's levels check, which stays open while the slice's run
is open. The goals were set before the ECO's first sign-off run, and four attempts
missed them (R29). On the repaired slice the ECO's figures moved a little, and they still
miss.

.. list-table::
   :header-rows: 1

   * - ECO goal
     - Target
     - Release 1.4 (R49)
   * - Start cells moved
     - 0
     - 0
   * - Cells added
     - at most 600
     - 761, open
   * - Start cells removed
     - at most 200
     - 241, open
   * - Nets rerouted
     - at most 1,000
     - 1,994, open
   * - Dormant record clear bound (slice bench)
     - at most 2,097,152 epoch ends
     - 1,058,931
   * - Interval between forced slots (slice bench)
     - at least 4,096 epoch ends
     - 4,120
   * - Top: cells added, removed
     - 0
     - 0, 0

The top's control mutants pass at 15 of 20 caught (at least 14) since the top's bench
gained its ``dormant`` run (``fae_engine_tb +test=dormant``), which shows the walk's
forced slots at the engine's ports. ``runs/slice_eco_layout.png`` shows the cells that
the ECO added to the routed slice. One limit remains and is stated in the Interface
specification: while 2^27 - ``BINS`` or more ended epochs wait for export, their records
are undefined.

Figures of release 1.4 (R49, on R48's release 1.3 databases):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - Updates per cycle
     - 2.000 (``fae_engine_tb +test=workload``)
   * - Pass-through latency
     - 2 cycles (every engine bench run)
   * - Slice port to record write
     - 6 cycles (``fae_slice_tb``, ``bench_port_to_write_cycles``)
   * - Setup at SS with OCV
     - slice +16.6 ps, top +45.9 ps, flat +16.6 ps
   * - Hold at SS and FF
     - slice +8.6 ps, top +9.9 ps, flat +9.9 ps
   * - Static IR drop, slice + top
     - VDD 0.14% + 1.56%, VSS 0.14% + 1.84%
   * - Slew at SS
     - slice 233.3 ps, top 277.3 ps
   * - Clock arrival at port registers
     - slice 21.3 ps, top 23.3 ps (FF)
   * - SLVT share of cells
     - slice 9.4%, top 2.3%
   * - Starting utilization of a slice
     - unchanged, the ECO starts from the routed slice
   * - Outline
     - unchanged (frozen outline and pins)
   * - Cells
     - 10,461 per slice at synthesis, 13,748 placed in a slice after the ECO, the top
       unchanged
   * - Macros
     - 44, none moved
   * - Withdrawn master
     - in none of 36 inputs
   * - Mutants caught, all and control
     - slice 26 and 20, top 27 and 15
   * - Power, slice on ``latency,back_to_back``, top on ``workload``
     - slice 59.18 mW, top 318.07 mW
   * - Dormant records cleared
     - within 1,058,931 epoch ends in the starvation run (``bench_clear_bound_ends``).
       Long runs pass (R28)

Release 1.3
-----------

Release 1.3 is signed off with the repairs of every release: the clean ``make signoff``
of R48 (commit 27b9ad6), and again that of R51 (commit e85683c), ends SIGNOFF PASS on both
levels with every own check passing, on layouts that R47's working build gave byte for
byte. It was first signed off at commit
a74445c (R26), whose release runs passed and whose views ``make handoff`` built (R27).
The coverage runs of both levels count every line and branch that is not excluded with
its reason, the byte sum's saturation being the one exclusion.

Release 1.3 keeps the design weakness of Design review, case 21. Old bins count as
current after 2^27 epochs in which scans never reach a record, and the long runs of R28
show an old bin returned after exactly 2^27 epoch ends. Release 1.4 and its successors
close it. ``runs/engine_layout.png`` shows release 1.3's engine. Its thinnest margins are
the engine's worst slew, 277.3 ps at ``u_slice0/in_bytes[2]`` against 320 ps, and the
slice's worst setup slack, 21.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - Target
     - Result (R48)
   * - Updates per cycle, pass-through, port to record write
     - 2.000, 2 cycles, 6 cycles
   * - Setup at SS with OCV
     - slice +21.0 ps, top +45.9 ps (``exp_ready`` to the export port's clock gate),
       flat between registers +57.2 ps
   * - Hold at SS and FF
     - slice +12.1 ps, top +9.9 ps, flat +9.9 ps
   * - Static IR drop, slice + top
     - VDD 0.14% + 1.50%, VSS 0.14% + 1.77%
   * - Slew at SS
     - slice 232.0 ps, top 277.3 ps
   * - Clock arrival at port registers
     - slice 13.7 ps, top 23.3 ps (FF)
   * - SLVT share of cells
     - slice 7.3%, top 2.3%
   * - Starting utilization of a slice
     - 53.5% (R47)
   * - Outline
     - slice 187 x 81 um (15,147 um2), die 440 x 178 um (78,320 um2, aspect 2.47:1, not
       near 2:1), channels 11.976 um
   * - Cells
     - 10,434 per slice and 20,819 at the top at synthesis, 13,228 and 31,916 after
       layout
   * - Macros
     - 44 (8 + 1 in each slice, 8 at the top)
   * - Withdrawn master
     - in none of 36 inputs
   * - Mutants caught, all and control
     - slice 27 and 19, top 28 and 16
   * - Power, slice on ``latency,back_to_back``, top on ``workload``
     - slice 56.80 mW, top 308.53 mW
   * - Dormant records cleared within 2^21 epoch ends
     - not met, an old bin returns after 2^27 ends (R28)

Releases 1.0 to 1.2
-------------------

Release 1.2 is signed off at commit 30fb2f9 on both levels (R24, 53 minutes on 15 cores,
and the release runs of R25). Its layouts are release 1.1's, byte for byte. It adds the
engine bench test ``fab_reset_key``, a SPEF for each corner among the hand-off views, the
withdrawn-master check of the hand-off views and of the slice's abstract and both GDS in
``make check-own``, and the installation of the Debian packages that ``.ci/run`` uses.

Release 1.1 is signed off at commit 8d817b7 on both levels (R21, R22). Against release
1.0 the engine's layout changed in its M9 grid, a 10 um pitch that puts two straps of its
rail under every bump, and in the pass-through bus, which gained a third repeater for
each bit in the spine's middle and is held to M6 and M7 (R20, commit 2f7161b). The RTL,
the constraints and the slice are unchanged.

Release 1.0 went out at commit abb4c5f from the layout of R17 (commit 0ae003d), with the
slice signed off and the engine not (R18, R19). Two items were open on the engine: 19
pins over the slew limit at the bus's repeaters and second stage (worst 377.8 ps against
320 ps), and a VSS drop of 2.219% against the top's 2.2% share at
``u_export_queue.g_ram[1]``. R20 closed both.
