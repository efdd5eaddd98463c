R39 Release 1.6: the patch, its checks, synthesis and placement
==============================================================

Release 1.6 is release 1.4's function with the changes of the Design plan (Power recovery
after release 1.5), as ``lp/rtl.patch``, applied after ``eco/*.patch`` to a copy of the
sources (``make lp-tree``). ``rtl/`` stays release 1.3's, and ports, cycle counts, the
model and the locked benches are unchanged.

- ``fae_slice_read`` works out at issue which bin pair the operation reads
  (``issue_bin_enable``): an update its current bin, which its ring position names, a
  record read the bin ``offset`` positions behind the ring position and none for an offset
  of ``BINS`` or more, and a forced visit none. ``fae_slice_write`` enables a bin pair only
  for that, the write stage and the scanner.
- Each merge unit forwards the preceding update's result only where that update wrote its
  bin (``forward & write_bin_enable[bin]``), review case 40.
- ``fae_bin_ram``, ``fae_epoch_ram`` and ``fae_key_ram`` clock their macro through a
  ``fae_clock_gate`` enabled by the macro's own enable, and ``fae_export_ram`` gates
  ``wclk`` by the write and ``rclk`` by the read. ``scan_en`` opens every gate.

Checks on the patched sources
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slice bench, coverage, mutants (``signoff run signoff/fae_slice_lp.toml --only
       lock,design,bench,coverage,mutants``, commit d06fee3)
     - 15 of 15 bench items, coverage 4 of 4 (152 of 154 points, the byte sum's saturation
       excluded as before), mutants 26 of 30 and 20 of 20
   * - Forwarding left as in release 1.4 (every bin forwards) with the reads narrowed, by hand
     - ``mgmt``, ``random`` and ``random +seed=2`` fail, so the locked bench covers case 40
   * - Macro enable check (``make check-enables``, commit 57a5ce7)
     - PASS on the slice (``scan_full``, ``mgmt``, ``random``, ``walk_hazard``) and the top
       (``workload``, ``record_read``, ``back_pressure``, ``registers``), every kind of
       operation seen, 19 s
   * - Its self-test on release 1.4's sources (``make check-enables-selftest``)
     - fails as it must: 43,020 enable and 48,100 clock-pin mismatches in 15,148 cycles
   * - Three mutants of the patched sources, by hand
     - a forced visit enabling a bin pair, the export read enable taken from ``exp_ready``
       and a bin macro on the free clock: each passes the bench and fails the enable check
   * - Equivalence with the patched RTL (``make lp-equiv lp-equiv-slice-placed``)
     - proved for the slice's and the top's synthesis and for the placed slice with its
       scan chains (``scan_en`` held low), nine and twelve macros compared at their pins

The first run of the enable check found the epoch macro enabled in slots that the
dormancy walk selects and then yields to an end of scan, and the scanner's clear of a
dormant record written, neither of which the first table of the Interface specification
named. Both are release 1.4's behaviour, which the plan leaves unchanged, so the table now
names them and the check requires both.

The slice's four surviving mutants are release 1.4's four (R30, R32), at the same lines:
the scanner's ``op_active`` with the read and merge cycles held low, the live-in-epoch
compare held high, the write-read record compare held low in ``first_killed``, and the
reset of ``merge_epoch_write``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Worst slack (synthesis, 10% late derate)
     - Synthesis's estimate with layout
   * - Slice
     - 10,474 (3,092 flops, 29 clock gates, 9 macros), release 1.4 10,565
     - -135.9, ``gen_bin[2].u_merge.clear_bin`` to ``result[78]``
     - met with 2 ps to spare
   * - Top
     - 20,891 (8,359 flops, 69 clock gates, 12 macros and slices)
     - -162.8, ``core_fanout[4]`` to the distributor's ``pending``
     - met with 6 ps to spare

Nine gates are new in a slice and twelve at the top, one for each macro clock pin. SLVT is
not offered to synthesis, as in release 1.3.

Placement and the tree
----------------------

Commands: ``make lp-path-classes-slice lp-path-classes-engine`` at commit d06fee3, four
threads for the slice and eight for the top. Setup slack at SS in ps, with the constraints'
derates, scan flops, clock gates and 30 ps of uncertainty in. Each macro gate stands
beside its macro's clock pin (``flow/common/macro_gates.tcl``: 9 in a slice, 12 at the
top), in the logic band below the pin channel, since the channels have no rows.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ideal clocks)
     - After the tree
     - Worst path after the tree
   * - Bin macro gate enables
     - +220.3
     - +82.7
     - ``u_input.epoch_now[0]`` to ``gen_bin[0].u_low.u_ram_gate``
   * - Epoch macro gate enable
     - +191.4
     - +2.7
     - input ``rst_core_n`` (through the sweep) to ``u_epoch.u_ram_gate``
   * - Merge sum with forwarding
     - +68.3
     - +7.3
     - input ``rst_core_n`` to ``gen_bin[0].u_merge.result[114]``
   * - Scanner's epoch increment
     - +76.6
     - +1.3
     - input ``rst_core_n`` to ``u_scanner.scan_epoch[14]``
   * - Slice inputs, the reset included
     - +89.0
     - +1.3
     - as above
   * - Slice outputs
     - +118.4
     - +106.4
     - ``u_output.rec_bin[15]``
   * - Top: key macro gate enables
     - +248.7
     - +150.8
     - ``u_merge.g_slice[0].head_flow`` to ``u_key_table.g_ram[0]``'s gate
   * - Top: export write gate enables
     - +449.7
     - +341.7
     - ``u_merge.stage_eoe``
   * - Top: export read gate enables
     - +321.0
     - +177.5
     - ``u_export_queue.read_held``, a register, as the plan requires
   * - Top: ``exp_ready``, any endpoint
     - +114.8
     - +33.3
     - into the ``exp_data`` gate's enable
   * - Top: export outputs
     - +196.5
     - +131.3
     - ``exp_data[255]``
   * - Top: into and out of the slices
     - +135.5, +208.6
     - +142.8, +127.9
     -
   * - Top: any
     - -146.3
     - +32.0
     - into the export macro's write data

The slice's tightest classes after the tree all start at ``rst_core_n``, whose budget of
450 ps outside leaves the slice 550 ps, as in release 1.3. The placed top's -146.3 ps
is the distributor's ``pending`` counter through an ``AND4x1`` driving 24.7 fF, which the
tree stage's timing repair sizes; no class is left negative after the tree. The slice's
cells are 7,975 um2 placed, a starting utilization of 53.7% (``make
lp-check-floorplan-placed``: 17 of 17 floorplan targets pass), and 8,153 um2 after the tree.

Power estimate and decision
---------------------------

With the enabled shares of the check and about 2.7 mW for each clock pin at full rate, the
slice comes to about 4.5 mW of cells, 6.8 mW of bin macros (pairs 0 to 2 at 30.4% and pair
3 at 15.2%), 2.4 mW for the epoch macro (85.4%) and 30.0 mW of fixed figures, about
43.7 mW against the goal of 47.0 mW. The top alone comes to about 24.8 mW of cells, 1.8 mW
of key macros (11.7%), 10.5 mW of export register files (46.2% on each port) and 24.0 mW of
fixed figures, about 61 mW, and the engine to about 236 mW against 255 mW. Every gate
enable closes with margin at both levels, so no enable needs to be computed a cycle
earlier, and both levels go on to routing with release 1.3's scripts and settings.
