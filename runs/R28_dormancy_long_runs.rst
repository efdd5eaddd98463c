R28 Dormancy defect of release 1.3 and the long slice runs
===========================================================

Release 1.3 clears a dormant record only when a scan reaches it (Design review, case
21). We reproduced the three patterns that keep scans from the records on release 1.3's
slice RTL, and ran the same long bench on the RTL of release 1.4, which adds the
dormancy walk (Design plan, Dormancy walk). The bench is ``tb/fae_slice_long_tb.sv``,
a slice bench of its own that checks every record read, flow record and end of scan
against the Interface specification. ``make sim-slice-long LONG_ARGS=... LONG_RTL=DIR``
builds it with the simulator's compiled model and runs it once. CI runs none of these
runs, which take 4 to 21 minutes each.

In each run records 250 to 254 get one update and record 255 (R) three, in epoch
L = 1000. The bench then sends exactly 2^27 epoch ends in one of the patterns. In each
epoch from L + 2^27 to L + 2^27 + 3 it reads every one of these records at every k below
``BINS`` and sends one update to each, whose sum must start from zero. It then sends 16
more epochs and waits for every end of scan.

Runs
----

Release 1.3 is the RTL of commit c8e4f9f (``rtl/``). Release 1.4 is the same RTL with
``eco/rtl.patch`` applied as committed in 95379c6, whose RTL differs from the one these
runs simulated only in comments. Times are wall-clock, one thread a run.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Arguments
     - Release 1.3
     - Release 1.4
   * - One end a cycle, no traffic
     - ``+pattern=1``
     - FAIL, old bin at k = 0 in epoch L + 2^27, 134,230,003 cycles, 725 s
     - PASS, 134,230,015 cycles, 721 s
   * - One end a cycle, ``rec_credit`` withheld while the ends arrive
     - ``+pattern=1 +stall=1``
     - FAIL, old bins, then 2^27 ends of scan missing without an overrun flag, 441 s
       (stopped at 41 errors)
     - PASS, 268,437,489 cycles, 1,263 s, every end of scan in order
   * - Round-robin updates over records 0 to 249, 31 ends on each
     - ``+pattern=2``
     - FAIL, no flow record and no free write slot in 8.9 million cycles, old bins,
       ends of scan stopped after a lag of 2^26, 71 s
     - PASS, 134,220,267 cycles, 724 s, 32,310 forced slots at least 4,154 ends apart
   * - Credits withheld for 2^26 + 2^20 ends, then returned
     - ``+pattern=3``
     - FAIL, 4 ends of scan after the stall, then 2^27 missing without a flag, 225 s
     - PASS on the final patch, 136,418,389 cycles, 968 s (R35); PASS, 757 s, on the first one
   * - Round-robin updates with 2 ends on each, so the ends of scan keep pace
     - ``+pattern=2 +close=2``
     - FAIL, the same old bins as pattern 1, 1,087 s
     - PASS on the final patch, 134,295,995 cycles, 1,420 s (R35); PASS, 1,125 s, on the first one

Release 1.3 shows the old bin of epoch L at k = 0 in epoch L + 2^27, and the first update
of that epoch adds to it, so the mixed bin shows at k = 1 to 3 and in the export.

.. code-block:: text

   ERROR cycle 134218182: old bin: record read of record 255 at k = 0 in epoch L+2^27+0 (number 1000): bytes 9765 packets 9 latency 213765 depth 54, expected bytes 0 packets 0 latency 0 depth 0
   OLD BIN flow record 255 of epoch L+2^27+0 (number 1000): bytes 10084 packets 10 latency 214320 depth 54
   BENCH FAIL

With the credits withheld, release 1.3's scanner stops. When they return only the four
ends of scan already queued arrive, and once the epoch number has passed the scan
position again, ends come for L + 8 onwards without the overrun flag.

.. code-block:: text

   INFO in the 20000 cycles after the credits returned: 4 ends of scan, 4 with overrun
   INFO ends of scan missing: 134217728, from the end of epoch L+19 (number 1019) on

In pattern 2 every write slot writes an epoch word, so release 1.3's scanner never
reads a record. With 31 ends on each update its lag passes 2^26 after 4.6 million
cycles, and the scanner freezes as in pattern 3.

Release 1.4 shows no old bin in any run, every closed epoch gets its end of scan in
order, and every end whose epoch closed too fast carries ``rec_overrun``. These are the
lines of the run with the credits withheld.

.. code-block:: text

   INFO pattern 1 with credits withheld, L = 1000, 134217748 ends sent, 268437489 cycles
   INFO ends of scan: 134217748 received, 134217745 with overrun, 3 without, 0 without overrun where it was due
   BENCH PASS

The first patch
---------------

The first runs on release 1.4's RTL used the first patch, whose forced visit judged a
record against the oldest unwritten epoch when the visit was asked for (Design review,
case 33). A throwaway bench with a probe inside the slice showed it clearing a record
that an update had just written, and losing that bin. The long runs cannot show it,
since they never read the round-robin records. ``fae_slice_tb +test=walk_hazard`` now
covers it. The runs in the table's last column were repeated on the final patch, patterns
3 and ``+close=2`` in R35.

A stall of 2^27 - ``BINS`` epoch ends or more is beyond the epoch number. A run with 16
more ends than ``+pattern=1 +stall=1`` (``+ends=134217744``) lost 2^27 ends of scan
without a flag on the first patch, which is the limit the Interface specification
states.

Not run: ``BINS`` other than 4, L other than 1000, and the sums of the round-robin
records in pattern 2, whose reads would give the scanner free slots.
