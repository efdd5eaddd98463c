R26 ``make signoff`` from a clean checkout of a74445c
=====================================================

Commit a74445c adds one coverage exclusion to the slice's sign-off configuration, for
the byte sum's saturation in ``rtl/fae_slice_merge.v`` (line 63). The sum saturates only
after about 2^32 updates of 65,535 bytes to one flow in one epoch, which no bench run
reaches, and the engine's configuration already excluded the same point with that
reason. No RTL, testbench, constraint or layout script changed since R24.

A clean clone was built with ``make signoff`` (40 minutes on 15 cores, with ``.ci/run``
beside it for its first 8 minutes, which passed 10 of 10 steps with an empty home
folder). Both levels end in SIGNOFF PASS with the lock compared, every own check passes,
and the routed DEFs of both levels are the same, byte for byte, as those of R24 and of
release 1.1 (``final.def`` sha256 0122156f..., the slice's ``5_route.def`` 1baf3ac4...).

.. code-block:: text

   PASS slice_layout (85 s)
   PASS engine_layout (849 s)
   PASS slice_signoff (266 s)
   PASS  coverage     4 of 4 items passed, 190 s
   SIGNOFF PASS fae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS engine_signoff (794 s)
   SIGNOFF PASS fae_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS own_checks (383 s)
   PASS withdrawn_master: fakeram_256x128 in 0 of 36 inputs
   PASS flat_timing func: worst slack setup SS 20.84, hold SS 36.02, hold FF 9.12 ps
   PASS view_compare: 8 arc groups within 5 ps
   XCHECK PASS: 0 unknown control outputs in 407 clk_core and 162 clk_fab samples
   SCAN PASS: 8 chains, longest 383, 256 bits compared
   SCAN PASS: 64 chains, longest 383, 7041 bits compared
   signoff: 5 passed, 0 failed

Every figure of both sign-off runs equals R24's (setup +20.8 and +7.6 ps, hold +9.1 and
+9.3 ps, power 56.8 and 309.4 mW, 2.000 updates per cycle), and so do the own checks'
figures. The survivors of the mutant check are R23's eleven, with the reasons that R23
gives.

.. list-table::
   :header-rows: 1

   * - Coverage
     - R24
     - R26
   * - Slice lines
     - 100%
     - 100%
   * - Slice branches
     - 99.08% (108 of 109)
     - 100%, with the byte sum's saturation excluded (2 of 139 points left out)
   * - Engine lines and branches
     - 100%
     - 100%

Nothing in this run went unchecked that R24 checked.
