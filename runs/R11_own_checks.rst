R11 The project's own checks on the final layouts
=================================================

The own checks ran on the layouts and sign-off folders of R09 and R10, at commit
dde980a.

.. code-block:: text

   PASS withdrawn_master: fakeram_256x128 in 0 of 33 inputs
   PASS slvt_share: worst 8.8% (at most 28%): final.v 7.2% (1012 of 14050); final.v 8.8% (3230 of 36875)
   PASS floorplan_targets slice: 16 of 16 items, utilization 50.8%
   PASS floorplan_targets engine: 17 of 17 items, utilization 91.7%
   PASS ir_sum: worst VDD 2.42% (at most 2.5%): VDD 0.141 + 2.28 = 2.42%, VSS 0.142 + 2.08 = 2.22%
   PASS clock_slew fae_engine.func: the SDC sets no clock-path slew limit
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 8 chains, longest 383, 256 bits compared
   FAIL scan_shift: cannot write the bench, chains that end elsewhere than a scan_out port: 0, 1, 2
   FAIL flat_timing func: negative slack in hold SS, hold FF: setup SS 86.04, hold SS -5.65, hold FF -29.69 ps

The withdrawn master is in none of the 33 inputs: both levels' synthesized netlists,
routed DEFs, sign-off databases and netlists, and the LEFs of the run-time platform.
Both levels' IR drops added stay within the 2.5% of the requirements, although the top
alone is over its 1.8% share.

The flat timing check first judged the ports too, against a mean clock arrival that the
slices' registers moved, and read -375 ps of hold at the pass-through's first stage.
Port budgets are the sign-off run's, so the check now judges paths between registers and
macros only. Its hold misses, at one key RAM's address pins and on three scan shift paths,
stand in ``signoff/pending``, as does the engine's scan shift, which the script cannot
trace through the slice instances. The shift mode was not run through the flat check.
