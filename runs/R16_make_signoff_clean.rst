R16 ``make signoff`` from a clean checkout of 706d4c0
=====================================================

A clean clone of commit 706d4c0 was built with ``make signoff`` in its own folder. It
laid both levels out again, ran the sign-off command on each and then the own checks.
Both sign-off runs reproduced R15: their ``record`` checks compared every main figure
with ``runs/signoff.csv`` and passed (15 and 17 items).

.. code-block:: text

   PASS slice_layout (104 s)
   PASS engine_layout (369 s)
   PASS slice_signoff (266 s)
   SIGNOFF PASS fae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN fae_engine (not signed off): 26 passed; open: ir, clocks, electrical
   FAIL own_checks (274 s)
   PASS withdrawn_master: fakeram_256x128 in 0 of 33 inputs
   PASS slvt_share: worst 8.3% (at most 28%): final.v 5.4% (711 of 13132); final.v 8.3% (2651 of 32040)
   PASS floorplan_targets slice: 17 of 17 items, utilization 54.7%
     FAIL channels: widest 12.024 um at u_slice3-u_slice2 (at most 12)
   PASS ir_sum: worst VSS 2.36% (at most 2.5%): VDD 0.141 + 1.8 = 1.94%, VSS 0.142 + 2.22 = 2.36%
   /bin/sh: 2: cannot create build/checks/clock_slew.fae_slice.func.log: Directory nonexistent
   PASS flat_timing func: worst slack setup SS 20.84, hold SS 37.62, hold FF 9.12 ps
   PASS flat_timing shift: worst slack setup SS 9020.84, hold SS 37.62, hold FF 9.12 ps
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 8 chains, longest 383, 256 bits compared
   SCAN PASS: 64 chains, longest 383, 7041 bits compared
   PASS view_compare: 8 arc groups within 5 ps

The lock check had nothing to compare in a clone outside the project's folder, which
the sign-off command reports as not applicable; the runs in the project's own folder
(R15) passed it.

Two own checks failed, and both failures were real.

- The engine's channels were 12.024 um wide against the specification's 12 um:
  ``place_macro`` moved the north slices from 95 to 95.04 um and the south ones from 2 to
  2.016 um, to the 0.048 um grid. The north slices now stand at 94.992 um, so the
  channels are 11.976 um (commit 0ae003d; R17).
- The clock slew check could not write its log in a clean checkout, since nothing made
  the folder of its logs. The target now makes it.

The flat timing check, which read R11's misses, now passes in both modes: it had dropped
most wires' parasitics by reading the top's and each slice's SPEF as separate sets, and
shift mode had never run. The scan shift bench flushes all 64 chains of the engine,
through the slices' routed netlists, and the slice's views agree with the routed slice
timed flat within 1.05 ps.
