R46 Release 1.7: the saturation bench, the slice's release run and the hand-off views
====================================================================================

Saturation in every bin
-----------------------

R44's slice ended OPEN on mutants at 25 of 30, with survivor 29 (bit 38 of bin 2's
unsaturated latency sum held low) out of the locked bench's reach: each of its tests starts
from a core reset at epoch 0, so its run ``saturate`` fills bin 0 alone. We wrote an extra
bench of the slice from the Interface specification, ``tests/fae_slice_saturate_tb.sv``,
and listed it in ``signoff/fae_slice_3bin.toml`` as an ``[[extra_bench]]`` (commit
3738298).

- It takes ``BINS`` from the model package. After a core reset, epochs 0 to ``BINS`` - 1
  land on the ring's positions in turn, and ``+bin=N`` saturates the bin of epoch N: one
  record gets 65,538 updates of latency 2^24 - 1, with bytes, packets and depth varying.
- Record reads, each after every update before it is written, compare the exact sums every
  8,192 updates, at the first sum above 2^38 and above 2^39 + 2^38, at the last sum below
  the limit, at the first saturated one and one update later. Every ring offset, the flow
  record and end of scan of every epoch, credits, ``wr_done`` and ``ready`` are checked
  too. A run that made no read between 2^38 and saturation fails.
- Runs ``+bin=0``, ``+bin=1`` and ``+bin=2``, about 131,200 cycles each, 0.3 s each in
  Verilator and 5 s in the simulator. It passes at three bins and at four (release 1.6's
  tree, every position).

With bit 38 held low in bin 2's merge unit, in a scratch copy of the sources, ``+bin=2``
fails at the read after update 16,385 (latency 16,760,831 read against 274,894,667,775),
and with it held low in bin 1, ``+bin=1`` fails; the other runs pass.

::

    signoff run signoff/fae_slice_3bin.toml -j 4 --only mutants
    PASS  mutants      2 of 2 items passed, 423 s
            note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

The slice's draw now catches 26 of 30 (survivors 7, 14, 15 and 22, release 1.4's four) and
20 of 20, and the pending row went. At a release the command counts the design's own bench
alone, which stays at 25 of 30.

Release run of the slice
------------------------

``signoff run signoff/fae_slice_3bin.toml --release`` on R44's databases, before the extra
bench (commit 13e50bb's configuration):

::

    FAIL  mutants      1 of 2 items passed, 666 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL fae_slice_3bin (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every release bar but the mutants passes, the record among them. The extra bench cannot
change this bar, so release 1.7's slice cannot pass ``--release`` until the locked slice
bench saturates a bin other than bin 0.

Release run of the top
----------------------

``signoff run signoff/fae_engine_3bin.toml --release`` on R45's databases, in its clean
clone of commit 3738298, with its levels bar reading R45's slice run:

::

    PASS  mutants      2 of 2 items passed, 1094 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fae_engine_3bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top passes every release bar.

Hand-off views
--------------

``make 3bin-handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the
constraints of both levels into ``build/3bin/handoff/`` in 227 s, from R44's routed
databases, with the manifests at commit f5a8462. The withdrawn-master check passed on
each level's LEF, netlists and GDS (``fakeram_256x128 in 0 of 4 inputs``). The slice's
timing abstract is its LEF with the three Liberty views, and its bank map is the Record
bank map's section on the three-bin derivative.
