Design review
=============

The plan was reviewed before any design work, against the requirements alone. Concrete
cases were worked through it, in ordinary operation, at limits, resets and mode changes,
and against its budgets. That review gave findings 1 to 16, and a second reading of the
plan gave 17 to 21. Each fix is now in the Design plan and, where it shows at the ports,
in the Interface specification.

Cases 1 to 21 follow from the plan itself, and none of them comes from a simulation or
a layout. Cases 22 and 23 come from the first placements. Cases 24 to 27 come from the
plan's revision after the first full pass through layout and sign-off. Cases 28 to 32
come from the review of the plan for the dormancy walk of release 1.4, and cases 33 to
35 from a review of that plan with its RTL change, in which case 33 was also found by
the slice testbench. Cases 36 to 39 come from the review of the plan for the 1,100 MHz
grade (Design plan, Faster speed grade), and cases 40 to 43 from the review of the plan
for power recovery at 1.0 GHz (Design plan, Power recovery after release 1.5).
A case counts as covered once the test or run named beside it passes, and the run table
in ``runs/`` records that.

A serious fault gives wrong or lost data, or misses a target. A minor one is a wrong
claim, a cost or a risk that a later step would have found.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Both lanes send to slice 0 in the cycle an epoch ends. An end-of-epoch entry makes
       three writes into a queue built for two, one is lost, and the slice stays an
       epoch behind. With room, each marker still costs a slot, and the rate falls to
       2 - 4/L updates a cycle (1.996 at 1,000-cycle epochs).
     - Serious
     - The epoch end is a count on the newest queue entry, or travels alone when the
       queue is empty, and takes no entry or slot.
     - ``fae_engine_tb +test=workload``, ``+test=epoch_close``
   * - 2
     - The kit's ``fakeram`` models OR each write into the old word. A bin holding 1
       byte gets 1 more, the merge writes 2 and the model keeps 3. A stale clear changes
       nothing.
     - Serious
     - Our own overwrite models of the three masters, with the LEF's pins, named in both
       sign-off configurations.
     - ``fae_slice_tb +test=back_to_back``, ``+test=stale``,
       ``fae_engine_tb +test=values``, ``+test=record_read``
   * - 3
     - At epoch 9 flow 5 holds 4,000 bytes and the core is reset. The epoch count
       restarts while the SRAM keeps the word, so at the new epoch 9 the next update adds
       onto the old bytes. At power-up the epoch words are unknown.
     - Serious
     - After each core reset every slice writes its 256 epoch words with no bin live
       before lane ready rises.
     - ``fae_engine_tb +test=core_reset``, four-state reset simulation
   * - 4
     - With all flows active, each record's first update of an epoch writes its epoch
       word, so the scanner gets no epoch-macro slot for 512 cycles. At 1,200-cycle
       epochs records are lost, though the plan claimed none above about 1,024.
     - Serious
     - The conflict is stated, and the minimum epoch for lossless export at full load is
       2,048 cycles.
     - ``fae_engine_tb +test=workload``, ``+test=overrun``,
       ``fae_slice_tb +test=scan_full``, ``+test=scan_short``
   * - 5
     - At ``BINS`` = 3 the ring position taken from the 27-bit epoch number repeats
       across the wrap, and an update adds into a bin still being scanned. At ``BINS`` =
       4 a record idle for 2^27 epochs looks current and its old bin is exported.
     - Serious
     - A ring pointer modulo ``BINS`` in each slice, and the scanner clears the live
       bits of records ``BINS`` or more epochs behind.
     - ``fae_engine_tb +test=epoch_wrap``
   * - 6
     - ``rst_core_n`` falls in cycle n and the staged reset clears the queues only at the
       end of cycle n+2, while lane ready is still high, so updates accepted then are
       lost. A gated export stage with ``exp_ready`` low keeps ``exp_valid`` through the
       reset.
     - Serious
     - Lane ready and ``exp_valid`` are gated by the synchronizer's output, which asserts
       with the pin, and every clock gate's enable includes the reset.
     - ``fae_engine_tb +test=core_reset``
   * - 7
     - ``rst_fab_n`` falls while a command crosses, and the core samples part old and
       part cleared bits, which may run as a key or epoch-length write. A core reset
       after the acknowledge clears the response, and software reads zeros with busy
       clear.
     - Serious
     - The held command and response registers have no reset, and busy stays set while
       the synchronized acknowledge is high.
     - ``fae_engine_tb +test=sweep_core``, ``+test=sweep_fab``
   * - 8
     - A core reset of L cycles while the parser streams makes ``pass_out`` zero for
       about L cycles and drops the parser's words.
     - Serious
     - The two 544-flop banks have no reset and run whenever ``clk_core`` runs.
     - ``fae_engine_tb +test=core_reset``, ``+test=workload``
   * - 9
     - An update waits at the slice input for a read slot, and a record read of the same
       record takes that slot first and misses it.
     - Minor
     - A record read sees the updates that reached the issue stage before it, and costs
       one update slot. The specification says so.
     - ``fae_engine_tb +test=record_read``
   * - 10
     - A key rewritten early in epoch E+1 labels epoch E's record, which leaves later.
     - Minor
     - A key write applies to records formed after it, and ``EXPORTED`` gives the last
       fully exported epoch.
     - ``fae_engine_tb +test=values``
   * - 11
     - The register file was to get a Liberty view written from its LEF, though the kit
       ships one, which would replace its timing with made-up figures.
     - Minor
     - We use the kit's view with the 10% derate and write only the model.
     - Sign-off macros check
   * - 12
     - The register files have all their pins on one edge, so they need facing pairs,
       and a row of four takes 53 of the spine's 56 um.
     - Minor
     - Two facing pairs stacked along the south edge, with the AHB logic beside them.
     - The engine's sign-off run R20, with its placement and routing checks
   * - 13
     - ``BINS`` = 5 needs about 217 um of macro row in a 182 um slice.
     - Minor
     - A ``BINS`` of 3 or 5 reopens the slice outline and the die before RTL freeze.
     - First synthesis record R01
   * - 14
     - M7 is vertical in this kit, so M6 is the only horizontal layer for the bus above
       the slices. The 544 wires need about 35 um of it, and the top's via stacks block it
       under every M8 strap.
     - Minor
     - A 48 um band at mid-height is kept free of via stacks over the slices, and the bus
       uses M7 only for its drops.
     - Top global route, with the band's congestion (engine sign-off record R09).
       The bus routed on the 440 x 178 um die with no violation (R15)
   * - 15
     - The locked cell limits are twice each estimate, so with the check's factor of 1.5
       a netlist three times the estimate would pass.
     - Minor
     - None. The limit is a ceiling, because synthesis settings alone move the count by
       half, and the documents state the size that the design reaches.
     - First synthesis record R01, and the sign-off size check of R20
   * - 16
     - Clock to output at SS is about 105 ps, not the 70 ps in the merge-cycle budget.
     - Minor
     - The budget is restated with 105 ps and comes to 440 ps of the 1,000.
     - The slice's sign-off setup at SS, met with +20.8 ps (R24). The 105 ps itself is
       not recorded in a run
   * - 17
     - The scanner finds record r dormant and queues a live-bit clear. An update to r
       writes a new epoch word before the clear's slot, and the clear overwrites it, so
       the update's bin is never exported.
     - Serious
     - A pending clear is cancelled while an update to the same record is in the issue,
       read or merge stage, or when one has written the epoch word since the scanner's
       read.
     - ``fae_slice_tb +test=race``
   * - 18
     - Two epoch ends come while a queue's newest entry stays the same (short epochs, no
       new update for that slice). A one-bit flag marks the entry once, and the slice
       stays an epoch behind.
     - Serious
     - Each entry carries a count of the ends after it, sent to the slice as the 5-bit
       ``in_close``. Ends beyond 31 on one entry, and ends while a queue is empty, go
       alone and in order.
     - ``fae_engine_tb +test=epoch_close``
   * - 19
     - The slave sees ``rst_fab_n`` through its synchronizer and two register stages, so
       it stays in reset until the fourth ``clk_fab`` edge after the pin rises. A write
       taken in that time completes with ``ahb_hreadyout`` high and is dropped.
     - Serious
     - The slave holds every transfer taken in reset with ``ahb_hreadyout`` low and serves
       it once it runs. One taken at the first edge after the rise has three wait states.
     - ``fae_engine_tb +test=fab_reset``, ``+test=fab_reset_phase``,
       ``+test=min_resets``, all passed in R15
   * - 20
     - One flow updated every two cycles with the largest fields passes 2^24 packets in
       about 0.53 ms and 2^40 ns of latency in about 0.13 ms, inside a legal epoch, and
       the sums had no defined result.
     - Serious
     - Every sum saturates at all ones.
     - ``fae_slice_tb +test=saturate``, ``fae_engine_tb +test=values``
   * - 21
     - Epochs of a few cycles abandon every scan early, so the scanner never reaches the
       high record indices and never clears their live bits. After 2^27 such epochs
       (about 0.27 s at two-cycle epochs) a dormant record there can look current.
     - Minor
     - Open in releases 1.0 to 1.3. Release 1.4 clears dormant records by a walk of its
       own (Design plan, Dormancy walk), and cases 28 to 35 give the review of that
       change.
     - Long slice runs R28, failing on release 1.3 and passing on release 1.4, and
       ``fae_slice_tb +test=dormant_idle``, ``+test=dormant_starve``,
       ``+test=dormant_stall`` in R30, and at the top ``fae_engine_tb +test=dormant``,
       which counts the records each slice cleared in 8,592 one-tick epochs
   * - 22
     - The epoch macro at the east end of the slice's logic band fills all but 2 um of the
       band's height, and M1 to M4 cannot cross it, so the 314 port nets on the east edge
       would have to pass over it on M5 to reach the logic.
     - Minor
     - The epoch macro stands at the west end, pins east. The read cycle still meets,
       because the macro's read goes to the bin units along the band.
     - Sign-off ``slack`` of ``fae_slice`` on that placement, with the epoch macro at the
       west end (R06, commit bb56aca). The
       187 x 81 um outline replaced this placement (case 24)
   * - 23
     - Pass-through stages spread over their whole 182 um channels leave up to 180 um of
       wire inside the 450 ps port budgets, and the placed engine missed ``pass_out`` by
       189 ps.
     - Serious
     - Each stage is held within 80 um of its own pins by a placement region, and the
       cycle between the stages carries the crossing of the die, with a repeater for each
       bit on either side of the spine and one in the spine's middle, on M6 and M7.
     - Engine placement run R04, where the stages were first held within 40 um of their
       pins, and the engine's sign-off runs R20 and R24: the bus meets setup, hold and the
       slew limit at every corner (worst slew 314.7 ps), and its port registers take their
       clock within 29.1 ps of the mean at the worst corner
   * - 24
     - The slice shrunk to 182 x 83.5 um leaves the epoch macro no legal place. The four
       bin pairs take 173.76 um of the width, which leaves 8.24 um at the end of the row
       for a macro 8.36 um wide, and the band below the row is 41.5 um deep for a macro
       42 um tall.
     - Minor
     - The epoch macro ends the north row, with a pin strip of its own to its east, in a
       slice of about 187 x 81 um. The goals are 15,500 um2 for the slice and 80,000 um2
       for the die.
     - Slice floorplan run, starting utilization 53.3% (R13). In R15 the slice signed
       off with a die of 15,147 um2, and the engine's die of 78,320 um2 met its goal
   * - 25
     - A skid buffer of two places at the export port cannot keep the full rate. If it
       reads the register files only while the records held and in flight number at most
       one, it passes two records in three cycles, and an epoch's 1,024 records take
       about 1,536 cycles against the minimum epoch of 2,048. If it also reads while one
       record is held, ``exp_ready`` falling with both places full loses the record in
       flight.
     - Serious
     - Three places, counting the register file's held read output. The buffer reads
       while the records held and in flight number at most two.
     - ``fae_engine_tb +test=workload`` at 2.0 updates a cycle with ``exp_ready`` high,
       ``+test=back_pressure`` with ``exp_ready`` low for one cycle, toggling every cycle
       and low until the queue fills, every record checked against the model. Both
       passed in R15
   * - 26
     - ``exp_valid`` was gated by the core reset synchronizer's output, which asserts with
       the pin, so it fell wherever in the cycle the pin fell. A receiver sampling on
       ``clk_core`` could see the fall inside its setup and hold window, and whether the
       last record was taken was left to chance.
     - Serious
     - ``exp_valid`` and lane ready fall with the staged reset, on a clock edge, and the
       Interface specification gives the cycles after the pin's fall in which a record
       can still be taken. This replaces the gating of case 6.
     - ``fae_engine_tb +test=core_reset_phase``, a core reset alone with a record on the
       port and ``exp_ready`` high, at several phases of the pin, passed in R15
   * - 27
     - In the first plan's wording an AHB transfer made while the slave is in reset
       completed without being served. The design already holds such a transfer with
       wait states and serves it once the slave leaves reset.
     - Minor
     - The plan states what the design does, as in case 19.
     - ``fae_engine_tb +test=fab_reset``, ``+test=fab_reset_phase``,
       ``+test=min_resets``, all passed in R15
   * - 28
     - The first planned wrap test read record R after 2^27 + ``BINS`` one-cycle epochs.
       R is then ``BINS`` epochs old modulo 2^27, so release 1.3 correctly returns zero
       and the test could not fail. The old bin comes back only in the epochs from
       L + 2^27 to L + 2^27 + ``BINS`` - 1, at k = 0 for ``BINS`` = 4.
     - Minor
     - The long run sends exactly 2^27 ends after the write, then reads R at every k in
       each epoch of that window and sends one update whose sum must start from zero.
     - Long slice runs R28: release 1.3 returns the old bin at k = 0, release 1.4 passes,
       with no traffic and with the credits withheld
   * - 29
     - Two flags a record (written in the current era, dormant) need 512 flops. The
       slice has 3,064 flops on eight chains of at most 400, so 136 places are free, and
       the flags would need a ninth chain, new slice pins and engine scan ports, and with
       their decode and 256-to-1 read well over 1,000 cells. That is no ECO.
     - Minor
     - The walk alone, 28 flops a slice. The flags are recorded as rejected.
     - ECO sign-off runs in R30 (``frozen`` with pins and ports kept) and the scan shift
       check through all 64 chains with the changed slices
   * - 30
     - ``exp_ready`` held low starves the scanner at any epoch length, since it has no
       room in its output queue. After 2^26 stalled epoch ends the sign bit of its lag
       turns abandoning off, and about 2^27 end-of-scan records are lost without an
       overrun flag, with the wrong bin pair at ``BINS`` of 3 or 5.
     - Serious
     - The walk's reads, slots and clears never wait for room, and the scanner abandons
       with no sign test. The lag of 2^27 - ``BINS`` epochs that remains is stated.
     - Long slice run R28 with the credits withheld, ``fae_slice_tb +test=dormant_stall``
       and ``+test=walk_reset`` (stalls of 12 and 2,001 epochs, with 9 and 1,998
       overruns and every end of scan in order)
   * - 31
     - A walk that copies a record read answers a pending ``RECORD_READ``, because an
       operation that is not an update loads a response when it leaves the merge stage,
       and sends a ``rec_kind`` 2 record with a stale offset. A visit refused while a
       clear is pending could count as progress and push the next visit into the wrap
       window.
     - Serious
     - A forced visit is an operation kind of its own that loads no response. Progress
       counts only when a record is cleared or found not dormant.
     - ``fae_slice_tb +test=walk_hazard``: record reads swept across forced visits,
       updates to the visited record in every pipeline stage, and six refused visits
   * - 32
     - The ECO's sign-off configuration had no targets of its own.
     - Minor
     - Goals on the frozen check's figures and on the bench's figures for the clear bound
       and the interval between forced slots, set before the ECO's first sign-off run.
     - ECO sign-off runs in R30
   * - 33
     - A forced visit took the oldest unwritten epoch when it was asked for. An update
       issued just after that, in a later epoch, reaches the visit's read by forwarding,
       the 27-bit difference from the visit's epoch wraps to nearly 2^27, and the visit
       clears the live record, so the update's bin is lost. Short epochs with two updates
       in flight across an end are enough.
     - Serious
     - A last epoch 2^26 or more ahead of the visit's is taken as current, so the visit
       clears nothing.
     - ``fae_slice_tb +test=walk_hazard``, which lost a bin on the first patch and
       passes on the fixed one
   * - 34
     - The plan's clear bound took 4,096 epoch ends of waiting for each visit, but the
       count can reach 4,126 before a visit is forced, since up to 31 ends arrive in a
       cycle.
     - Minor
     - The bound is 1,140,052 epoch ends, still within the 2^21 that the specification
       states.
     - ``fae_slice_tb +test=dormant_starve``, which measures the clear bound and the
       interval between forced slots against the specification
   * - 35
     - The limit of 2^27 - ``BINS`` epochs is one of accumulated lag, not of a single
       stall. With one-cycle epochs and the output credits withheld one cycle in eight,
       the lag grows by 1,250 epochs every 10,000 cycles and reaches 2^27 in about
       1.07 s, after which scans are dropped without the overrun flag.
     - Minor
     - None in the ECO, since each end of scan takes an output record and a change there
       alters the slice's output. The Interface specification states the limit as ended
       epochs waiting for export.
     - Not covered: a stated limit
   * - 36
     - At 909 ps a slice port budget of 450 ps outside leaves the slice 429 ps, so its
       ``rst_core_n`` input (494.8 ps used at 1.0 GHz) misses by about 66 ps and
       ``epoch_value[0]`` (about 437 ps) by about 8 ps, while the same paths read flat
       have hundreds of picoseconds to spare.
     - Serious
     - The grade splits the slice boundary at 360 ps outside in both directions, in the
       slice's constraints and configuration and in the top's synthesis view of the
       slice.
     - Grade sign-off runs of ``fae_slice_1100`` (R35, slice inputs +22.3 ps after the
       tree in R34) and the flat timing check on the grade's databases (R35)
   * - 37
     - ``exp_ready`` enables the clock gate of ``exp_data``, whose clock leads its
       registers by about 200 ps, which leaves the enable about 129 ps at 909 ps. A path
       of that form missed by 0.5 ps at 1.0 GHz.
     - Serious
     - The first placement reports that enable's slack; cloning the gate comes first,
       then an output stage of two registers used in turn, with every cycle count kept.
     - Run R34 (+185.6 ps placed, +4.8 ps after the tree) and the grade's sign-off run of
       ``fae_engine_1100`` (R35), where it passes; the top's worst path there is +12.0 ps
       into the export macro's write data. No RTL change was needed
   * - 38
     - The read and merge cycle estimates did not hold: synthesis left releases 1.3 and
       1.4 110 and 130 ps short at 1.0 GHz, so at 909 ps it would start about 200 ps
       short, and the merge loop cannot take a second cycle.
     - Minor
     - The first synthesis and placement are the decision point, with the merge loop's,
       the scanner's and the export gate's slack reported, and an in-cycle change of the
       merge sum named should Vt and sizing not close it.
     - Run R34: synthesis 120 ps short, the merge sum +65.5 ps placed and +31.2 ps after
       the tree, the scanner +37.1 ps
   * - 39
     - ``set_max_delay 1000`` on ``rst_core_n`` is one period at 1.0 GHz; at 909 ps it
       would no longer back the Interface specification's edge count for a reset.
     - Minor
     - Every bound written as one ``clk_core`` period follows the grade's period, the
       crossings and ``rst_core_n`` included; ``rst_fab_n`` keeps 2,500 ps.
     - The grade's sign-off ``sdc`` and ``exceptions`` checks and the engine bench's
       reset runs at 909 ps (``min_resets``, ``core_reset_phase``) in R35
   * - 40
     - With only the current pair read, a bin that was not read holds in its result
       register the last word that its pair read for another record. A record read two
       cycles after an update of the same record forwards that word, so the response
       carries the other record's sums.
     - Serious
     - Forwarding is per bin: a bin takes the preceding update's result only where that
       update wrote it (``forward`` and the bin's write enable, both known in the read
       cycle and registered with the data), and the macro's data otherwise, which the
       operation's own pair enable has read.
     - ``fae_slice_tb +test=mgmt`` and ``+test=random``, which send record reads 0 to 8
       cycles after updates of the same record. Both pass on release 1.6's sources and
       both fail with the forwarding left as in release 1.4 (R39)
   * - 41
     - The named power run ``+test=stale,scan_full`` is mostly idle in ``stale``, so the
       gates alone would bring its average under the slice's goal (about 46.8 mW) and the
       goal would not test the read change.
     - Serious
     - The slice's power workload is ``+test=scan_full`` alone, a run of its own in
       release 1.6's slice design, with ``stale`` moved into the run
       ``+test=stale,scan_short,mgmt``. Release 1.4's figure is measured again on it.
     - The slice's sign-off ``power`` figure against its goal, and the baseline in R38
   * - 42
     - The epoch macro's estimate left out the dormancy walk, which reads epoch words in
       free write slots, so at full rate the epoch macro is enabled in about 87.5% of
       cycles (2.4 mW, not 2.1 mW).
     - Minor
     - The plan's table carries 2.4 mW and a slice estimate of about 44.3 mW.
     - The slice's sign-off ``power`` figure, and the enabled shares in R38 and R39
   * - 43
     - A sign-off testbench sees only ports, so it cannot see which macros an operation
       enables, and the mutants check sets aside a mutant whose only effect is on an idle
       macro's pins.
     - Minor
     - The Interface specification states which macros each operation enables, and the
       project's own simulation check of macro enables compares every macro's enable and
       clock-pin edges with that statement on the slice's and the top's runs.
     - ``make check-enables`` in ``make signoff``, and its self-test on release 1.4's
       sources, which it fails (``make check-enables-selftest``)

Three-bin derivative
--------------------

Cases 44 to 47 come from the review of the plan for release 1.7 (Design plan,
Three-bin derivative (release 1.7)), read with the project's RTL, patches, model,
benches, enable check, limits and run records.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - The engine run ``epoch_close`` sets ``EPOCH_LEN`` to 1, allows no overrun and
       stacks two or three epoch ends on one queued entry (``rng.range(2, 3)``), and one
       to three against a full queue (``rng.range(1, 3)``). At ``BINS`` = 3 three ends in
       one count take a slice from E to E+3, which abandons the scan of E as the
       specification requires, so the run fails on a correct engine. The plan let only the
       ``BINS`` declarations change.
     - Minor
     - The derivative's bench patch may only write a number that stands for ``BINS`` = 4
       as the expression in ``BINS`` that equals it at 4, here ``BINS - 1``. A make step
       runs the patched benches at 4 and shows the locked benches' stimulus and figures.
     - The derivative engine's sign-off bench (R43, R44), and ``make check-bench-patch``
       (R43)
   * - 45
     - The macro enable check's monitors are built with ``BINS`` of 4 and name
       ``gen_bin[3]`` down to ``gen_bin[0]``, and the engine check counts nine macros a
       slice, so at 3 the check does not elaborate.
     - Minor
     - The monitors take ``BINS`` from the build, and the self-test and the hand mutants
       run again at 3.
     - ``make 3bin-check-enables`` in ``make signoff`` (R43, R45)
   * - 46
     - On ``scan_full`` at 3, gated clocks with release 1.4's reads enable every pair in
       66% of cycles, which gives a slice of about 41.5 mW and an engine of about
       226 mW. The first goals of 40.0 and 220.0 mW let that pass, and four slices at
       40.0 mW with R40's top of 60.3 mW already make 220.3 mW, so the goals did not test
       the read change.
     - Serious
     - Goals of 37.5 mW for the slice and 212.0 mW for the engine, against estimates of
       about 35.5 and 202 mW. The plan states the gating-alone figures beside them.
     - Both levels' sign-off ``power`` figures against these goals (R44)
   * - 47
     - A slice about 144 um wide that meets its goal of 12,500 um2 can be 86.8 um tall,
       which gives a die of about 354 x 189.6 um (67,120 um2), over the engine's first
       goal of 67,000 um2. The goals did not nest.
     - Minor
     - The engine's goal is 67,500 um2.
     - Both levels' ``die_area_um2`` goals (R44)
