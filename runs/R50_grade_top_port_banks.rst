R50 the 1,100 MHz top: clock arrival at the pass-through banks, repair on the routes
====================================================================================

R48 left the grade's repaired top failing two checks: port clock skew (the 544 east-bank
registers 83.3 ps after the mean at SS, limit 45.5 ps) and slew (8 pins over 320 ps at SS,
worst 494 ps at ``u_slice3/in_close[1]``). Traced on R48's routed top, the east bank's
clock took 141 ps of slew into a BUFx4 at level 2 (``clkbuf_2_1_0_clk_core``, 138 ps),
because the level-1 net runs from the spine up round the upper key macros and down to the
east side, 229 um of wire for four sinks in a 64 by 10 um box; the bank leaves added
another 40 ps behind a BUFx8 that drove twelve leaves 97 um away. The tree builder had
balanced its estimates of these wires. The same lateness showed on the global routes (the
latest bank register 106 ps after the mean in the flow's own measure, late arrivals at
SS), so it can be mended before detailed routing.

All trials ran in the working build from the grade's clocked database (``3_cts.odb``),
with 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial (commit of the result)
     - What the routing stage did
     - Result
   * - 1
     - Upsizing after the timing repair, hold repaired again after it
     - Latest bank register 32.9 ps after the mean; setup -56.2 ps on the global
       routes, since hold repair downsized cells that setup repair had sized up
       (``u_export_queue`` write data); stopped
   * - 2
     - As 1 without the second hold repair, and a buffer refused if a register below it
       would then arrive before the mean
     - Setup -48.5 ps on the global routes (a scan register into ``u_slice3/rst_core_n``
       behind wires that the moved cells had left without new global routes); the pass
       bank outputs' hold -4.0 ps against the stale reference register; routed: 57, 39,
       39 violations after three detailed routing calls; stopped
   * - Repair by buffering on the routed top (on R48's routed database)
     - ``repair_design`` after extraction
     - 1,997 slew faults seen on estimated wires where the extracted routes had 8; 6,896
       buffers; global routing overflowed; not used (that session read release 1.3's
       constraints, whose timing differs, but the slew limits come from the libraries)
   * - 3 (cbcb448)
     - Upsizing on the global routes ahead of the timing repair (``PORT_SKEW``), and the
       limit repair on the extracted detailed routes (``ROUTED_REPAIR``)
     - Six buffers made BUFx12f; latest bank register 35.0 ps after the mean; setup
       -3.6 ps, hold +10.0 ps on the global routes after repair; the first detailed
       routing call left 0 violations (532 s); extracted routes +9.2 ps setup, +8.7 ps
       hold and no pin over its slew or capacitance limit, so nothing was resized

Sign-off of trial 3's top in the working build, with the grade's slice signed off in the
same build (SIGNOFF PASS, 29 checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - R48
     - R50
   * - Port clock arrival, SS, TT, FF (at most 45.5 ps)
     - 83.3, 76.2, 69.3 ps
     - 23.6, 29.4, 37.1 ps
   * - Worst slew at SS (at most 320 ps)
     - 494.3 ps, 8 pins over
     - 264.8 ps
   * - Setup at SS, hold
     - +0.1, +10.7 ps
     - +8.9, +8.8 ps
   * - Wire length
     - 733,067 um
     - 711,250 um
   * - Verdict
     - FAIL (clocks, electrical)
     - FAIL only on the two pending rows that no longer fail, and on the record's wire
       length

::

    FAIL  electrical   13 of 14 items passed (pending/slew/*: nothing fails under the pending row)
    FAIL  clocks       16 of 17 items passed (pending/port_skew/*: nothing fails under the pending row)
    FAIL  record       16 of 17 items passed (wire_length_um 7.1125e+05, recorded as 7.3307e+05)
    SIGNOFF FAIL fae_engine_1100 (not signed off): 27 passed; failed: clocks, electrical, record

Both rows were removed from ``signoff/pending`` and the routing, slack and placement
figures written to ``runs/signoff.csv`` (e85683c). Releases 1.3, 1.6 and 1.7 leave both
settings off, and their routing stage is otherwise unchanged.
