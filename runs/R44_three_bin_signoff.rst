R44 Three-bin derivative: routing and sign-off of both levels
=============================================================

Both levels of the derivative were routed from R43's clocked databases with release 1.6's
routing scripts, the top with ``ENABLE_TREE_BUFFERS`` (``make 3bin-views-slice
3bin-gds-slice 3bin-final-engine 3bin-gds-engine``, scripts of commit a0aed6a), and signed
off with ``signoff run signoff/fae_slice_3bin.toml`` and ``signoff/fae_engine_3bin.toml``.
Figures were recorded into ``runs/signoff.csv`` at commits 7c5a517 (top) and 321bd34
(slice).

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Global route, over adjusted capacity
     - Router's DRC
     - Setup and hold after repair (stage's timer)
     - Cell area
   * - Slice
     - 8 gcell edges, all with free tracks
     - 0
     - +20.5, +13.9 ps
     - 1,894 um2 (release 1.6 2,162)
   * - Top
     - 2,987 gcell edges, all with free tracks (release 1.6 4,769)
     - 0
     - +92.2, +12.1 ps after the final stage
     - 5,609 um2 (release 1.6 5,693)

The routing stage's repair put no delay cell into the scan enable's tree this time, so the
``ENABLE_TREE_BUFFERS`` edit found nothing to change.

Sign-off
--------

::

    SIGNOFF OPEN fae_slice_3bin (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 792 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL fae_engine_3bin (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail fae_slice: build/signoff/fae_slice_3bin/report.json says FAIL

The top's run read the slice's first report, which failed its mutants before the pending
row existed. Against the slice's second report it ends ``OPEN levels`` (``--only levels``),
as release 1.4's top does with its slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Release 1.6 (R40), slice and top
   * - Setup at SS, worst
     - +28.7 ps, ``mgmt_valid`` to ``u_read.request_offset[1]``
     - +88.8 ps, ``exp_ready`` to ``u_command_unit.exported[11]``
     - +23.9, +63.5 ps
   * - Hold at FF, worst
     - +11.5 ps, ``scan_in[1]`` into a merge's ``read_bin`` scan input
     - +11.5 ps, within the merge's stored entries
     - +12.8, +9.8 ps
   * - Slew at SS, worst
     - 266.5 ps
     - 187.5 ps
     - 243.6, 275.9 ps
   * - Port clock arrival at SS
     - 7.4 ps from the mean
     - 19.2 ps
     - 9.8, 22.5 ps
   * - Static IR drop, VDD and VSS
     - 0.11%, 0.10% (share 0.3%)
     - 1.60%, 1.17% (share 2.2%)
     - 0.10 + 1.13%, 0.10 + 1.33%
   * - Coverage, lines and branches
     - 283 of 283, 121 of 121
     - 701 of 701, 343 of 343
     - 100%, 100%
   * - Mutants, all and control
     - 25 of 30 (open), 20 of 20
     - 27 of 30, 16 of 20
     - slice 26, 20; top 27, 16
   * - Outline (goal)
     - 12,083 um2 (12,500)
     - 65,080 um2 (67,500)
     - 15,147, 78,320 um2
   * - Power at TT (goal)
     - 35.01 mW on ``scan_full`` (37.5)
     - 197.84 mW on ``workload`` (212.0)
     - 42.81, 231.54 mW

Power
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Measured
     - Plan's estimate
     - Gating alone, plan's estimate
   * - Slice cells
     - 3.00 mW
     - 3.0 to 3.5 mW
     - 3.0 to 3.5 mW
   * - Slice macros, views and fixed figures (23.0 mW)
     - 32.01 mW
     - about 32.2 mW
     - about 38.2 mW
   * - Slice on ``scan_full``
     - 35.01 mW
     - about 35.5 mW
     - about 41.5 mW
   * - Top alone on ``workload``
     - 57.80 mW (cells 21.49, macros 36.31)
     - about 60 mW
     - about 60 mW
   * - Engine on ``workload``
     - 197.84 mW
     - about 202 mW
     - about 226 mW

Both goals are met with the read change, and neither could be met by gating alone. Every
figure rests on the kit's typical-only SRAM views and is an estimate.

Surviving mutants
-----------------

The top's survivors are release 1.6's at the same numbers (7, 18, 25, 91, 92, 96), with
96, the epoch macro's enable held high, caught by the own macro enable check. The slice's
draw at ``BINS`` = 3 differs from release 1.6's in two places. Its survivors are release
1.4's four (7, 14, 15 and 22, R30's reasons) and one new one:

- Survivor 29 holds bit 38 of bin 2's latency sum low. Only a latency sum near saturation
  in bin 2 shows it. Every test of the locked slice bench starts from a core reset at
  epoch 0, so the run ``saturate`` fills bin 0 alone, at four bins as at three. The bench
  is locked, and the derivative's bench patch may only write a number that stands for
  ``BINS`` = 4 as an expression in ``BINS``, so this survivor gets no better test here. A
  saturate run in bin 1 or 2 would catch it and bring the slice to 26 of 30, which passes.
- Survivor 5, every bin macro's enable held high in the write stage, changes only power.
  In the first sign-off run it counted as a survivor (24 of 30). In the second the command
  set it aside as a change of idle RAM pins and drew another in its place, which was
  caught. The own macro enable check fails on it at once (``ENABLES FAIL slice: at 1.5 ns
  ... gen_bin[0].u_low.u_ram enable expected 0 seen 1``, every run of both levels).

The slice's mutants stood in ``signoff/pending`` with this cause, so release 1.7's slice
ended SIGNOFF OPEN and its top OPEN on the levels check. R46 answers survivor 29 with an
extra bench that saturates every bin.

Own checks
----------

``make -k 3bin-check-own`` on these databases and sign-off runs passed every check in
12 minutes, beside a ``make signoff`` and a CI run on the same machine.

::

    PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
    PASS slvt_share: worst 6.7% (at most 28%): final.v 6.7% (757 of 11337); final.v 0.6% (201 of 31802)
    PASS floorplan_targets slice: 17 of 17 items, utilization 54.8%
    PASS floorplan_targets engine: 17 of 17 items, utilization 91.7%
    PASS ir_sum: worst VDD 1.71% (at most 2.5%): VDD 0.108 + 1.6 = 1.71%, VSS 0.104 + 1.17 = 1.27%
    PASS clock_slew fae_engine.func: the SDC sets no clock-path slew limit (...)
    PASS flat_timing func: worst slack setup SS 56.87, hold SS 38.15, hold FF 11.46 ps
    PASS flat_timing shift: worst slack setup SS 9056.87, hold SS 38.15, hold FF 11.46 ps
    XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
    SCAN PASS: 8 chains, longest 354, 260 bits compared
    SCAN PASS: 64 chains, longest 354, 6129 bits compared
    PASS view_compare: 8 arc groups within 5 ps

The floorplan targets are the derivative's (``FLOORPLAN_TARGET=3bin``): its die sizes, the
spine from 148.848 to 204.848 um, the slices' places and three bin pairs a slice. The
slice's views lie within 0.90 ps of flat timing at SS and 0.58 ps at FF. The clock-slew
check finds no clock-path slew limit in the constraints of either mode, as in every
release, so it measures nothing here.
