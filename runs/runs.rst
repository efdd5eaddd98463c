Runs
====

Each row is one run that decided something. Slack is at SS for setup and at FF for
hold, in ps, as the stage's own timer gives it (estimated parasitics before routing).
Overflow is the global router's, and DRC the router's violation count, or the sign-off
deck's where the row says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - R01 first synthesis
     - d382062
     - both
     - synthesis
     - slice -38, top -166
     - top -5,002
     -
     -
     -
     - slice 10,252 cells, top 19,789 cells
   * - R02 slice first layout
     - 2fd2bd9
     - ``fae_slice``
     - GDS
     - +18
     - 0
     - -0.9
     - 0
     - 0
     - 8,169 of 16,118 (51%)
   * - R03 slice sign-off, layout and decks
     - f3aeb6d
     - ``fae_slice``
     - sign-off
     - +18
     - 0
     -
     - 0
     - 0 (deck, 36 windows)
     - 8,169
   * - R04 engine first placement
     - 7f0b672
     - ``fae_engine``
     - placement
     - -189, then -69
     - 
     - -4.5
     - 0.094
     -
     - 74,216 of 81,900 (90%, slices included)
   * - R05 top synthesis after path fixes
     - 125a50f
     - ``fae_engine``
     - synthesis
     - +15
     - 0
     -
     -
     -
     - 20,091 cells
   * - R06 slice sign-off
     - bb56aca
     - ``fae_slice``
     - sign-off, SIGNOFF PASS
     - +73.5
     - 0
     - +3.3
     - 0
     - 0 (deck, 36 windows)
     - 2,188 of cells, 16,380 die
   * - R07 mutants and their survivors
     - bb56aca, fa8b6b1
     - both
     - sign-off ``mutants``, passed
     -
     -
     -
     -
     -
     -
   * - R08 engine first whole sign-off
     - 314327c
     - ``fae_engine``
     - sign-off, SIGNOFF FAIL
     - +12.0
     - 0
     - +9.1
     - 0
     - 908 (deck)
     - 5,838 of cells, 84,280 die
   * - R09 engine sign-off
     - fb45101
     - ``fae_engine``
     - sign-off, SIGNOFF OPEN
     - +24.7
     - 0
     - +4.2
     - 0
     - 0 (deck, 172 windows)
     - 5,803 of cells, 84,280 die
   * - R10 slice sign-off on its final GDS
     - 558b197
     - ``fae_slice``
     - sign-off, SIGNOFF PASS
     - +73.5
     - 0
     - +3.3
     - 0
     - 0 (deck, 36 windows)
     - 2,188 of cells, 16,380 die
   * - R11 own checks on the layouts of R09 and R10
     - dde980a
     - both
     - own checks, flat timing and scan shift failed
     - flat +86.0
     -
     - flat -29.7 (FF), -5.7 (SS)
     -
     -
     -
   * - R12 ``make signoff`` from a clean checkout
     - c48eebc
     - both
     - sign-off, slice PASS, engine OPEN
     - +73.5, +24.7
     - 0
     - +3.3, +4.2
     - 0
     - 0 (deck)
     - as R09 and R10
   * - R13 slice on its 53% outline
     - e8ec721
     - ``fae_slice``
     - sign-off, all but ``record`` passed
     - +25.2
     - 0
     - +10.7
     - 0
     - 0 (deck)
     - 2,098 of cells, 15,147 die, 53.3% at the start
   * - R14 engine on the 440 x 178 um die, ten trials
     - ea49018 to 302fbbf
     - ``fae_engine``
     - sign-off, layout checks only
     - -7.8 (trial 7) to +15.9 (trial 8), last +6.9
     - last 0
     - last +9.2
     - 149% (trial 1), then none
     - 0
     - 78,320 die
   * - R15 whole sign-off of both levels
     - 302fbbf
     - both
     - sign-off, slice PASS, engine FAIL (ir and clocks failed, electrical open)
     - +20.8, +6.9
     - 0
     - +9.1, +9.2
     - 0
     - 0 (deck)
     - slice 13,887 cells, engine 34,292 cells, 78,320 die
   * - R16 ``make signoff`` from a clean checkout
     - 706d4c0
     - both
     - sign-off, slice PASS, engine OPEN, two own checks failed
     - as R15
     - 0
     - as R15
     - 0
     - 0 (deck)
     - as R15
   * - R17 engine on 11.976 um channels
     - 0ae003d
     - ``fae_engine``
     - sign-off, two items open
     - +54.2
     - 0
     - +9.8
     - 0
     - 0 (deck)
     - 34,167 cells, 78,320 die
   * - R18 ``make signoff`` from a clean checkout
     - abb4c5f
     - both
     - sign-off, slice PASS, engine OPEN on two items, own checks pass
     - +20.8, +54.2
     - 0
     - +9.1, +9.8
     - 0
     - 0 (deck)
     - as R15 and R17
   * - R19 release 1.0, ``--release`` and ``make handoff``
     - abb4c5f
     - both
     - release bars, slice PASS, engine FAIL on its two open items
     - +20.8, +54.2
     - 0
     - +9.1, +9.8
     - 0
     - 0 (deck)
     - as R18
   * - R20 engine closure: bus repeaters and layers, M9 pitch
     - 2f7161b
     - ``fae_engine``
     - sign-off, SIGNOFF PASS
     - +7.6
     - 0
     - +9.3
     - 0
     - 0 (deck)
     - 35,432 cells, 78,320 die
   * - R21 ``make signoff`` from a clean checkout
     - 8d817b7
     - both
     - sign-off, SIGNOFF PASS on both levels, own checks pass
     - +20.8, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R15 and R20
   * - R22 release 1.1, ``--release`` and ``make handoff``
     - 8d817b7
     - both
     - release bars, SIGNOFF PASS on both levels, hand-off views built
     - +20.8, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R21
   * - R23 ``make signoff`` from a clean checkout
     - 1eaad8f
     - both
     - sign-off, SIGNOFF PASS on both levels, own checks pass
     - +20.8, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R21
   * - R24 ``make signoff`` from a clean checkout
     - 30fb2f9
     - both
     - sign-off, SIGNOFF PASS on both levels, own checks pass
     - +20.8, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R21
   * - R25 release 1.2, ``--release`` and ``make handoff``
     - 30fb2f9
     - both
     - release bars, SIGNOFF PASS on both levels, hand-off views built
     - +20.8, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R24
   * - R26 ``make signoff`` from a clean checkout
     - a74445c
     - both
     - sign-off, SIGNOFF PASS on both levels, own checks pass
     - +20.8, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R21
   * - R27 release 1.3, ``--release`` and ``make handoff``
     - a74445c
     - both
     - release bars, SIGNOFF PASS on both levels, hand-off views built
     - +20.8, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R26
   * - R28 long slice runs, 2^27 epoch ends, release 1.3 and the dormancy walk
     - 6f0fd45
     - slice
     - simulation, release 1.3 fails in every pattern, release 1.4 passes
     - -
     - -
     - -
     - -
     - -
     - -
   * - R29 ECO stage of the slice, four attempts at a small patch
     - 9909246
     - slice
     - ECO routed, 742 cells added, 249 removed, 0 moved
     - +25.0
     - 0
     - +9.1
     - 0
     - 0
     - as R26
   * - R30 ``make signoff`` from a clean checkout, release 1.3 and its ECO
     - 01f9ebf
     - both
     - sign-off, release 1.3 SIGNOFF PASS on both levels, release 1.4 SIGNOFF OPEN on both
     - 1.3: +20.8, +7.6; 1.4: +25.0, +7.6
     - 0
     - 1.3: +9.1, +9.3; 1.4: +9.1, +9.3
     - 0
     - 0 (deck)
     - as R26
   * - R31 release 1.4, ``--release`` and ``make handoff-eco``
     - 01f9ebf
     - both
     - release bars fail on the open items, hand-off views built, not signed off
     - +25.0, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R26
   * - R32 ``make signoff`` from a clean checkout, the top's bench with its ``dormant`` run
     - f6050b5
     - both
     - sign-off, release 1.3 SIGNOFF PASS on both levels, release 1.4 SIGNOFF OPEN on its
       size goals alone
     - 1.3: +20.8, +7.6; 1.4: +25.0, +7.6
     - 0
     - 1.3: +9.1, +9.3; 1.4: +9.1, +9.3
     - 0
     - 0 (deck)
     - as R26
   * - R33 release 1.4 again, ``--release`` and ``make handoff-eco``
     - f6050b5
     - both
     - release bars fail on the size goals and the top's levels check alone, hand-off
       views rebuilt, not signed off
     - +25.0, +7.6
     - 0
     - +9.1, +9.3
     - 0
     - 0 (deck)
     - as R26
   * - R34 1,100 MHz grade: synthesis, placement and the tree
     - d0c8f7a
     - both
     - synthesis, placement and the clock tree, with every class of paths closing; no RTL
       change
     - synthesis slice -120.2, top -50.6; placed slice +65.5; after the tree slice +19.2,
       top +1.3
     - 0
     - after the tree slice +15.2, top +10.1
     - 0
     -
     - placed 7,976 (slice, 53.7% starting), 69,698 (top)
   * - R35 1,100 MHz grade: routing and sign-off
     - 1068c73 (layouts), 67a5db7 (recorded)
     - both
     - SIGNOFF PASS on ``fae_slice_1100`` and ``fae_engine_1100`` after four top attempts;
       every own check passes
     - slice +26.6, top +12.0, flat +12.0
     - 0
     - slice +12.4, top +5.0, flat +5.0
     - 0
     - 0 (deck)
     - cells 2,182.7 (slice), 5,715.1 (top)
   * - R36 ``make signoff`` from a clean checkout: releases 1.3, 1.4 and 1.5
     - 67a5db7
     - both
     - 14 of 14 steps in 7,583 s; SIGNOFF PASS on 1.3 and 1.5 at both levels, 1.4 as in R32,
       every own check passes; DEFs of 1.3, 1.4 and 1.5 byte for byte R32's and R35's
     - 1.3: +20.8, +7.6; 1.5: +26.6, +12.0
     - 0
     - 1.3: +9.1, +9.3; 1.5: +12.4, +5.0
     - 0
     - 0 (deck)
     - as R26 and R35
   * - R37 release 1.5, ``--release`` and ``make grade-handoff``
     - 67a5db7
     - both
     - release bars pass on both grade levels (SIGNOFF PASS, 449 s and 1,031 s); hand-off
       views built in 250 s
     - +26.6, +12.0
     - 0
     - +12.4, +5.0
     - 0
     - 0 (deck)
     - as R35
   * - R38 release 1.4's power at 1.0 GHz on full-rate runs
     - 67a5db7 (R36's databases)
     - both
     - scratch ``--only power`` runs: slice 59.89 mW on ``scan_full``, engine 321.70 mW on
       ``workload`` (top alone 82.15 mW)
     - as R32
     -
     - as R32
     -
     -
     - as R32
   * - R39 release 1.6: patch, checks, synthesis, placement and the tree
     - d06fee3
     - both
     - bench, coverage, mutants, equivalence and the enable check pass; every macro gate's
       enable closes after the tree; no RTL change
     - synthesis slice -135.9, top -162.8; after the tree slice +1.3 (reset input), top
       +32.0
     - 0
     - after the tree slice +15.0, top +10.0
     - 0
     -
     - placed 7,975 (slice, 53.7% starting), 69,704 (top)
   * - R40 release 1.6: routing and sign-off
     - d06fee3 (slice), 545acbf (top), 2e7ec00 (recorded)
     - both
     - SIGNOFF PASS on ``fae_slice_lp`` and ``fae_engine_lp`` after two top attempts; power
       42.81 and 231.54 mW against 47.0 and 255.0
     - slice +23.9, top +63.5
     - 0
     - slice +12.8, top +9.8
     - 0
     - 0 (deck)
     - cells 2,161.6 (slice), 5,692.8 (top)
   * - R41 ``make signoff`` from a clean checkout: releases 1.3, 1.4, 1.5 and 1.6
     - 2e7ec00
     - both
     - 18 of 18 steps in 10,319 s; SIGNOFF PASS on 1.3, 1.5 and 1.6 at both levels, 1.4 as
       in R32, every own check and the enable check pass; every routed DEF byte for byte
       R36's and R40's
     - 1.6: +23.9, +63.5
     - 0
     - 1.6: +12.8, +9.8
     - 0
     - 0 (deck)
     - as R26, R35 and R40
   * - R42 release 1.6, ``--release`` and ``make lp-handoff``
     - 2e7ec00
     - both
     - release bars pass on both levels; hand-off views built in 275 s
     - +23.9, +63.5
     - 0
     - +12.8, +9.8
     - 0
     - 0 (deck)
     - as R40
   * - R43 three-bin derivative: checks, synthesis, outline, placement
     - a0aed6a
     - both
     - clock tree; benches, enable check and equivalence at 3 pass; slice 143.848 x 84 um at
       52.8%, die 353.696 x 184 um; bus slew estimate 172.7 ps at most
     - slice +14.9, top +33.5 (after the tree)
     - 0
     - slice +15.1, top +10.0 (stage's timer)
     - 2,047 edges over adjusted capacity, all with free tracks
     -
     - 12,083 and 65,080
   * - R44 three-bin derivative: routing and sign-off
     - a0aed6a, 7c5a517, 321bd34
     - both
     - SIGNOFF OPEN on ``fae_slice_3bin`` (mutants 25 of 30) and its top's levels check;
       every other check passes, 35.01 and 197.84 mW
     - +28.7, +88.8
     - 0
     - +11.5, +11.5
     - 0
     - 0 (deck)
     - 12,083 and 65,080
   * - R45 make signoff, clean checkout, releases 1.3 to 1.7
     - 3738298
     - both
     - 22 of 22 steps in 12,985 s; SIGNOFF PASS on 1.3, 1.5, 1.6 and 1.7 at both levels, 1.4
       as in R32, every own check, the enable checks and the bench patch check pass; every
       routed DEF byte for byte R41's and R44's
     - 1.7: +28.7, +88.8
     - 0
     - 1.7: +11.5, +11.5
     - 0
     - 0 (deck)
     - as R41 and R44
   * - R46 release 1.7: saturation bench, slice release run, hand-off views
     - 3738298, 13e50bb, f5a8462
     - both
     - slice mutants 26 of 30 with the extra bench (25 of 30 at a release); ``--release``
       fails on the slice on mutants alone and passes on the top; hand-off views built in
       227 s
     - as R44
     - 0
     - as R44
     - 0
     - 0 (deck)
     - as R44
   * - R47 repairs: benches, working layouts, route closure at the grade's top
     - eab9032 to 27b9ad6
     - both
     - every release routed in the working build; partial sign-off runs of the figure
       checks on every level; the grade's top closed by further detailed routing calls
       (67, 36, 0 violations); records renewed
     - slices +21.0 (1.3), +7.0 (1.5); tops +45.9 (1.3), +0.1 (1.5)
     - 0
     - slices +12.1, +12.9; tops +9.9, +10.7
     - 0
     - 0 after the closure
     - as R45
   * - R48 make signoff from a clean checkout, every release with the repairs
     - 27b9ad6
     - both
     - 19 of 22 steps in 8,158 s; SIGNOFF PASS on 1.3, 1.6 and 1.7 at both levels and on
       the 1,100 MHz slice; FAIL on the grade's top (port clock skew, slew) and on 1.4's
       slice (clock slew) and top (levels); every own check passes; every routed DEF as
       in R47
     - 1.3: +21.0, +45.9; 1.5 top +0.1
     - 0
     - 1.3: +12.1, +9.9
     - 0
     - 0 (deck)
     - as R45
   * - R49 release 1.4's ECO with one new register a clock leaf
     - ce3653a
     - ``fae_slice_eco``, ``fae_engine_eco``
     - ECO again in R48's clone; SIGNOFF OPEN on both levels (size goals, levels); every
       own check passes
     - slice +16.6, top +45.9
     - 0
     - slice +8.6, top +9.9
     - 0
     - 0 (deck)
     - 13,748 cells placed in the slice
   * - R50 the 1,100 MHz top: clock arrival at the pass-through banks, repair on the
       detailed routes
     - cbcb448, e85683c
     - ``fae_engine_1100``
     - three trials of the grade's routing stage in the working build; the third signs
       off but for the two pending rows it clears and the record's wire length
     - top +8.9 (-3.6 on the global routes)
     - 0
     - top +8.8
     - 0
     - 0 after the first call; 0 (deck)
     - port clock arrival 23.6, 29.4, 37.1 ps (SS, TT, FF)
   * - R51 make signoff from a clean checkout: release 1.5 signed off with the repairs
     - e85683c
     - both
     - 22 of 22 steps in 9,982 s; SIGNOFF PASS on 1.3, 1.5, 1.6 and 1.7 at both levels, OPEN
       on 1.4 (size goals, levels); every own check passes; routed DEFs as in R48 and,
       for the 1,100 MHz top, R50
     - 1.5: slice +7.0, top +8.9
     - 0
     - 1.5: slice +12.9, top +8.8
     - 0
     - 0 (deck)
     - 1.5 top: SLVT 4.8%, port clock arrival 37.1 ps

The layout pictures (``slice_layout.png``, ``engine_layout.png``) are generated from the
routed DEFs by ``make pictures``, and ``slice_eco_layout.png`` from the ECO's DEF by
``make pictures-eco``, and those of the 1,100 MHz grade (``slice_1100_layout.png``,
``engine_1100_layout.png``) by ``make grade-pictures``, and those of release 1.6
(``slice_lp_layout.png``, ``engine_lp_layout.png``) by ``make lp-pictures``, and those of
release 1.7 (``slice_3bin_layout.png``, ``engine_3bin_layout.png``) by ``make
3bin-pictures``.
