Interface specification
=======================

Inesite-FAE counts traffic per flow in time bins. This page gives what is seen at the
ports and registers of the engine ``fae_engine`` and of its slice partition
``fae_slice``, with the outcome wherever two requests meet on one address or resource.
The bench and the reference model are written from this page alone.

Conventions
-----------

- Every interface of the core side is sampled on the rising edge of ``clk_core``
  (1.0 GHz), and the AHB-Lite slave on the rising edge of ``clk_fab`` (400 MHz). The two
  clocks are asynchronous.
- A valid/ready transfer completes in a cycle in which both are high. A valid output
  and its data stay unchanged until that transfer completes.
- Cycle numbers count rising edges of ``clk_core``. "Cycle n" is the clock period that
  ends with edge n.
- ``BINS`` is the number of bins per record (accepted range 3 to 5). It is 4 in releases
  1.3 to 1.6 and 3 in release 1.7, whose figures are given under Three-bin derivative.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``clk_fab``
     - in
     - 1
     -
     - AHB clock, 400 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``upd0_valid``, ``upd1_valid``
     - in
     - 1
     - clk_core
     - Update lane valid
   * - ``upd0_ready``, ``upd1_ready``
     - out
     - 1
     - clk_core
     - Update lane ready
   * - ``upd0_data``, ``upd1_data``
     - in
     - 72
     - clk_core
     - Update word
   * - ``epoch_tick``
     - in
     - 1
     - clk_core
     - Timebase pulse, one cycle wide
   * - ``pass_in``
     - in
     - 544
     - clk_core
     - Parser bus from the west
   * - ``pass_out``
     - out
     - 544
     - clk_core
     - Parser bus to the east
   * - ``exp_valid``
     - out
     - 1
     - clk_core
     - Export record valid
   * - ``exp_ready``
     - in
     - 1
     - clk_core
     - Export record ready
   * - ``exp_data``
     - out
     - 256
     - clk_core
     - Export record
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``
     - in
     - 
     - clk_fab
     - AHB-Lite address phase
   * - ``ahb_haddr``
     - in
     - 12
     - clk_fab
     - Byte address
   * - ``ahb_hwdata``
     - in
     - 32
     - clk_fab
     - Write data
   * - ``ahb_hrdata``
     - out
     - 32
     - clk_fab
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - clk_fab
     - Transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - clk_fab
     - Always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: reset synchronizers bypassed, static in a test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64
     - both
     - Scan chains 0 to 31 are the slices' (eight each, slice 0 first), 32 to 62 are
       ``clk_core`` chains of the top and 63 is the ``clk_fab`` chain

With ``scan_en`` and ``scan_mode`` low the scan ports have no effect and ``scan_out``
is undefined.

Update lanes
------------

An update word has these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - flow
     - Flow index. Bits [1:0] select the slice and bits [9:2] the record in it
   * - [25:10]
     - bytes
     - Bytes of the update
   * - [31:26]
     - packets
     - Packets of the update
   * - [55:32]
     - latency
     - Latency sum in ns
   * - [71:56]
     - depth
     - Queue depth sample

Each lane is a valid/ready interface. ``updN_ready`` is driven from registers and is
high while every slice queue of the distributor has room for two more entries, so both
lanes are either ready together or not ready. When both lanes transfer in one cycle,
lane 0's update is ordered before lane 1's. The engine sustains two updates per cycle
when every slice is sent one update in every two cycles. Updates beyond that wait in the
slice's queue, which drains only while the slice is sent less than one update every two
cycles, and lane ready falls while a queue is full.

Epochs
------

The engine counts time in epochs numbered modulo 2^27. After a core reset the epoch
number is 0, or the value last loaded by the ``EPOCH_NOW`` register before any update.
An epoch ends in the cycle of the ``EPOCH_LEN``-th ``epoch_tick`` pulse counted since
the previous end, while ``CTRL.tick_enable`` is set. Ticks are ignored while it is
clear.

An update belongs to the epoch that is current in the cycle its lane transfer
completes. An update that transfers in the same cycle as the ending tick belongs to
the epoch that ends. Epoch ends are never lost, however short the epochs, and every
slice sees every epoch end in order with its updates.

For each flow and epoch the engine keeps a bin with these sums.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Value
   * - bytes
     - 48
     - Sum of ``bytes``, saturating at 2^48-1
   * - packets
     - 24
     - Sum of ``packets``, saturating at 2^24-1
   * - latency
     - 40
     - Sum of ``latency``, saturating at 2^40-1
   * - depth maximum
     - 16
     - Largest ``depth`` seen

A record holds the bins of its flow for the last ``BINS`` epochs. A bin whose epoch is
``BINS`` or more behind the current one is gone, and its flow starts from zero when it
next updates. A flow that receives no update in an epoch has no bin for that epoch.

The minimum epoch length for lossless export is 2,048 ``clk_core`` cycles with all
1,024 flows active. Shorter epochs are legal. When a slice has not finished reading
the bins of epoch E by the time it processes the end of epoch E+BINS-1, the rest of
epoch E's bins from that slice are lost, the end-of-epoch record carries the overrun
flag, and ``OVR_STATUS`` and ``OVR_COUNT`` record it. Updates are never stalled for
export.

A flow's old bins never count as current again when the epoch number wraps. Each slice
clears the live bins of every record whose last update lies ``BINS`` or more epochs
behind, at the latest 2^21 (2,097,152) epoch ends after that, whatever the epoch
lengths, the traffic and ``exp_ready`` do.

Every epoch's end-of-epoch record leaves in order, with the overrun flag where bins of
that epoch were lost, while fewer than 2^27 - ``BINS`` ended epochs wait for their
end-of-epoch record to leave the export port. That many waiting epochs are beyond the
27-bit epoch number, and the records of the epochs that end then are undefined. A stall
of ``exp_ready`` for 2^27 - ``BINS`` one-cycle epochs (about 0.13 s) reaches it, and so
do one-cycle epochs for long while the port takes less than one record a cycle.
``EXPORTED`` shows how far the export has come.

To keep that bound, a slice that has completed no check of a record for 4,096 epoch ends
takes one update slot for it. This happens only when epochs are so short or so busy
that scans are abandoned, at most once in 4,096 epoch ends of that slice, and so at most
once in 4,096 cycles. With epochs of at least 2,048 cycles it never happens.

Export stream
-------------

After epoch E ends, the engine exports one record for every flow that has a bin in E,
then an end-of-epoch record for E. Every record of epoch E leaves before any record of
epoch E+1. Within one epoch the records of one slice leave in increasing record index,
and the order between slices is free.

.. list-table::
   :header-rows: 1

   * - Bits
     - Flow record
     - End-of-epoch record
   * - [255:192]
     - Key of the flow, as in the key table when the record was formed
     - 0
   * - [191:144]
     - bytes
     - 0
   * - [143:120]
     - packets
     - 0
   * - [119:80]
     - latency
     - 0
   * - [79:64]
     - depth maximum
     - 0
   * - [63:37]
     - Epoch E
     - Epoch E
   * - [36:27]
     - Flow
     - 0
   * - [26:25]
     - 0
     - 1
   * - [24]
     - 0
     - Overrun: some slice abandoned its scan of E, so records of E may be lost
   * - [23:0]
     - 0
     - 0

``exp_valid`` and ``exp_data`` are driven from registers, and ``exp_ready`` goes only
into registers, so no path runs through the engine from the port's input to its outputs.
With ``exp_ready`` high the port transfers one record in every cycle for as long as
records are waiting, also in the cycles right after a stall. A record that is offered
stays on the port unchanged until it is taken, whatever pattern ``exp_ready`` follows.

The export queue holds 64 records, and the port stage in front of it up to three more.
While ``exp_ready`` is low the queue fills, and the slices' reads then wait, which can
end in an overrun.

Parser pass-through
-------------------

``pass_out`` equals ``pass_in`` of exactly two ``clk_core`` cycles earlier whenever
``clk_core`` runs, through resets of either domain and in every mode. The bus is
opaque to the engine. Its two banks of flops are kept off the scan chains and are
tested from these ports.

Registers
---------

The AHB-Lite slave answers with zero wait states outside reset, and ``ahb_hresp`` is
always OKAY. Only 32-bit accesses are meaningful: ``ahb_hsize`` is ignored and every
access reads or writes the whole word. Address bits [1:0] are ignored. Reads of unmapped
addresses return 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x46414501
     - Block identity and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0, or 1 while an acknowledge is still high
     - [0] busy: a command is executing. [1] refused: a write to ``CMD``, ``ARG`` or
       ``DATA0``/``DATA1`` came while busy and was ignored; cleared by the next ``CMD``
       write while not busy, whatever its opcode. [2] bad opcode of the last command
   * - 0x008
     - ``CMD``
     - WO
     -
     - [3:0] opcode, [31:4] are ignored. A write of a valid opcode while not busy starts
       the command, sets busy and clears bit 2 of ``STATUS``. A write while busy sets only
       bit 1 of ``STATUS``, whatever its opcode. Reads return 0
   * - 0x00C
     - ``ARG``
     - RW
     - 0
     - [9:0] flow, or register index in [3:0]. [12:10] bin offset. [31:13] read as 0
   * - 0x010
     - ``DATA0``
     - RW
     - 0
     - Write data, low word
   * - 0x014
     - ``DATA1``
     - RW
     - 0
     - Write data, high word
   * - 0x020 to 0x030
     - ``RESP0`` to ``RESP4``
     - RO
     - none
     - Response of the last command

``ARG``, ``DATA0``, ``DATA1`` and the command are held unchanged while busy. The
response registers have no reset and keep their value through a reset of either
domain. They are valid once busy is clear after a read command.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Arguments
     - Response
   * - 1
     - ``REG_WRITE``
     - ``ARG[3:0]`` register index, ``DATA0`` value
     - none
   * - 2
     - ``REG_READ``
     - ``ARG[3:0]`` register index
     - ``RESP0`` value
   * - 3
     - ``KEY_WRITE``
     - ``ARG[9:0]`` flow, ``DATA1``:``DATA0`` key
     - none
   * - 4
     - ``KEY_READ``
     - ``ARG[9:0]`` flow
     - ``RESP1``:``RESP0`` key
   * - 5
     - ``RECORD_READ``
     - ``ARG[9:0]`` flow, ``ARG[12:10]`` epoch offset k
     - ``RESP0`` to ``RESP3`` the bin of epoch (now - k) in the export record's bin
       layout (``RESP3:RESP0`` = bits [191:64]), ``RESP4`` that epoch number

Any other opcode sets ``STATUS`` bit 2, does not set busy and does nothing else. A
``RECORD_READ`` with k of ``BINS`` or more returns zeros in all five response words.
Response words that a command does not define read as 0. Every command is idempotent, so running it twice
gives the result of running it once.

``RECORD_READ`` returns zeros in ``RESP0`` to ``RESP3``, and the epoch number in
``RESP4``, for a flow that has no bin in epoch (now - k). It sees
every update that had reached its slice's issue stage when the read was issued, and
none after. Updates still queued in the distributor or in the slice's input buffer
may or may not be seen, so the order between a record read and updates in flight is
free. Each record read costs its slice one update slot.

A ``KEY_WRITE`` applies to export records formed after it. Records that are formed
while it executes may carry the old or the new key. Software rewrites a flow's key
between epochs, after ``EXPORTED`` shows that the previous epoch has left.

Core registers
~~~~~~~~~~~~~~

These are reached by ``REG_WRITE`` and ``REG_READ`` and live in the ``clk_core``
domain, so a core reset returns them to their reset values.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``CTRL``
     - RW
     - 1
     - [0] tick_enable
   * - 1
     - ``EPOCH_LEN``
     - RW
     - 2048
     - [23:0] ticks per epoch. A write of 0 is taken as 1 and reads back as 1. A written
       length is taken at the next epoch end and sets the length of the epochs that
       follow it
   * - 2
     - ``EPOCH_NOW``
     - RW
     - 0
     - [26:0] current epoch number. A write loads it in the top and all slices. It is
       only allowed after a core reset and before the first update, otherwise the
       records' bin positions are undefined. A load drops the scans still pending, and
       the epochs whose scans it drops get no end-of-epoch record
   * - 3
     - ``EXPORTED``
     - RO
     - 0
     - [26:0] last epoch whose end-of-epoch record has left the export port, [31]
       valid
   * - 4
     - ``OVR_STATUS``
     - RW1C
     - 0
     - [3:0] sticky overrun flag of each slice
   * - 5
     - ``OVR_COUNT``
     - RO
     - 0
     - [15:0] slice scans abandoned, saturating. One epoch can count up to four
   * - 6
     - ``UPD_COUNT``
     - RO
     - 0
     - [31:0] updates accepted at the lanes, wrapping

Indices 7 to 15 read as 0 and ignore writes.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Lane ready and ``exp_valid`` fall two cycles after the pin, as the next table
       gives. Queues, epoch state, the export queue, core registers and counters are
       cleared, and records still queued are lost. The SRAM contents stay, but after
       the release every slice marks all 256 records empty, so no old bin is ever
       exported or counted. Lane ready rises again within 300 cycles of the release. A command in its crossing
       waits, busy, and executes after the release. The pass-through is not affected.
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles
     - The AHB slave's registers return to their reset values, except the response
       registers. A transfer that reaches the slave while it is in reset waits and
       is served after the release, as the AHB table below gives. A command already
       in its crossing executes whole or not at all, and busy stays set until its
       acknowledge has returned to low. The core side keeps counting and exporting.

The core reset pin may fall at any time, and the core sees it through its synchronizer
and two register stages. Counting rising edges of ``clk_core`` from the pin's fall, with
edge 1 the first edge after it, the ports behave as follows.

.. list-table::
   :header-rows: 1

   * - Edges after the pin falls
     - Update lanes
     - Export port
   * - 1 and 2
     - Lane ready as outside reset. An update taken is lost
     - ``exp_valid`` as outside reset. A record taken is delivered
   * - 3 and later, until after the release
     - Lane ready low
     - ``exp_valid`` low

Both ports therefore close on the clock edge after which the staged reset is asserted
(edge 2), and every core register is cleared at edge 3. An update taken at edge 1 or 2
is dropped with the rest of the core's state, and so is an epoch end counted at those
edges. A record taken at edge 1 or 2 is a whole record in its place in the stream, and
the records that are still queued after edge 2 are lost. A pin that falls within a
setup time before an edge may first be seen at the next edge, which moves every one of
these edges one cycle later. After the pin rises, with R1 the first ``clk_core`` edge
after it, ``epoch_tick`` is counted from edge R5 on, or from R6 when the pin rises within
a setup time before an edge.

The AHB reset pin may also fall at any time. The slave sees it through its own
synchronizer and two register stages, like the core, and no transfer completes unserved.
Edges are rising edges of ``clk_fab``, with edge 1 the first after the pin falls and
edge R1 the first after it rises. A transfer is taken at the edge that ends its address
phase, and it completes at the edge that ends its data phase with ``ahb_hreadyout`` high.

.. list-table::
   :header-rows: 1

   * - Edges
     - AHB port
   * - 1 and 2 after the pin falls
     - As outside reset. A data phase that ends at edge 1 or 2 completes without wait
       states and is served
   * - 3 to R4
     - No data phase ends. The registers are cleared at edge 3 and held at their
       reset values. A transfer taken at edge 2 or later waits with ``ahb_hreadyout``
       low, and ``ahb_hready`` low holds the next address phase. With no transfer in
       its data phase the slave drives ``ahb_hreadyout`` high
   * - R5
     - The slave runs from R4, so a transfer that waited completes at R5 and is
       served, a read returning the reset values. One taken at R1 has 3 wait states
   * - R6 and later
     - As outside reset. A transfer taken at R4 or later has no wait states

A write that completes at edge 1 or 2 takes effect and is then cleared at edge 3 with
the rest of the slave's registers, and a read that completes then returns the value
before the reset. A command started at edge 1 or 2 executes whole or not at all, like
any command that a reset of this side cuts. A write that waits lands after the
registers have been cleared, so its value stays. A pin that falls or rises within a
setup time before an edge may first be seen at the next edge, which moves the edges
that follow it one cycle later.

The bus master is normally held in reset by the same pin and starts no transfer while
it is low, so ``ahb_hreadyout`` then stays high, as AHB-Lite requires. The slave's data
phase flag has no reset. It is cleared at the first edge with ``ahb_hready`` high, so at
power-up the bus must give ``ahb_hready`` high while the slave is in reset. An AHB-Lite
multiplexer does this because it drives the slave's own ready only in a data phase to
that slave.

No update, export or AHB transfer completes while the logic behind its port is in reset.

At power-up both resets must be asserted together for their minimum lengths, with
``rst_core_n`` falling no earlier than ``rst_fab_n`` and within one ``clk_fab`` cycle
after it. The AHB side's random request is then cleared before the core can act on it.

Scan mode holds both resets' synchronizers bypassed, so that resets follow the pins
in a test.

Slice partition
---------------

``fae_slice`` holds 256 records. The top drives its inputs from registers and
registers its outputs, and both directions use credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset stages
   * - ``in_valid``
     - in
     - 1
     - An update entry
   * - ``in_close``
     - in
     - 5
     - Number of epoch ends that follow this entry, or that stand alone when
       ``in_valid`` is low
   * - ``in_record``
     - in
     - 8
     - Record index (flow bits [9:2])
   * - ``in_bytes``, ``in_packets``, ``in_latency``, ``in_depth``
     - in
     - 16, 6, 24, 16
     - Update fields
   * - ``in_credit``
     - out
     - 1
     - One input entry freed. The top starts with four credits after reset
   * - ``mgmt_valid``
     - in
     - 1
     - One-cycle request for a record read
   * - ``mgmt_record``, ``mgmt_offset``
     - in
     - 8, 3
     - Record and epoch offset of the read
   * - ``epoch_load``
     - in
     - 1
     - One-cycle pulse that loads the epoch number
   * - ``epoch_value``
     - in
     - 27
     - Epoch number to load
   * - ``rec_valid``
     - out
     - 1
     - An output record
   * - ``rec_kind``
     - out
     - 2
     - 0 flow record, 1 end of scan, 2 record read response
   * - ``rec_record``
     - out
     - 8
     - Record index
   * - ``rec_epoch``
     - out
     - 27
     - Epoch of the bin, or of the scan that ended
   * - ``rec_overrun``
     - out
     - 1
     - With an end of scan: the scan was abandoned
   * - ``rec_bin``
     - out
     - 128
     - Bin in the export record's layout of bits [191:64]
   * - ``rec_credit``
     - in
     - 1
     - One output slot freed. The slice starts with four credits after reset
   * - ``ready``
     - out
     - 1
     - The post-reset sweep has ended
   * - ``wr_done``
     - out
     - 1
     - An update writes its record in this cycle
   * - ``wr_record``
     - out
     - 8
     - Record written
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains

An entry with ``in_valid`` high is an update. Its ``in_close`` count of epoch ends
applies after the update. With ``in_valid`` low, a nonzero ``in_close`` is a lone
count of epoch ends, which takes no credit and applies after every entry sent before
it. The slice counts an epoch end in the cycle it arrives at its port, and keeps its
own epoch number from these ends. Ends that arrive while ``ready`` is low are counted
too. Ends in the same cycle as ``epoch_load`` count from the loaded value, and a load
drops every scan still pending.

From an update's cycle at the slice port to the cycle in which ``wr_done`` shows its
write, the slice takes at most 6 cycles without contention, that is 5, or 6 when the
update waits one cycle for a read slot. A dormancy check of the slice's own is
contention too. When the slice has completed no check of a record's last epoch for
4,096 epoch ends, it takes the next read slot ahead of waiting updates, behind a waiting
record read, and writes no bin, raises no ``wr_done`` and sends no record for it. While
updates wait, this shows as one write slot without ``wr_done``. Two such slots are at
least 4,096 epoch ends apart.

A record read request waits for the next read slot ahead of waiting updates and returns its response with ``rec_kind`` 2. It sees
every update that entered the issue stage before it, and "now" is the slice's epoch
number in the cycle ``mgmt_valid`` is high, before any end that arrives in that cycle. The top sends a record read only after the
response to the previous one, and a response may go ahead of queued flow and
end-of-scan records. A response takes no credit, and the top returns none for it. ``rec_valid`` is high for one cycle for each record. With an end
of scan, ``rec_record`` and ``rec_bin`` are 0.

After the end of epoch E, the slice sends a flow record for every record with a bin in
E, in increasing record index, and then an end of scan for E. When it has not finished
reading the bins of epoch E by the cycle after the end of epoch E+BINS-1 arrives, the
rest of epoch E's bins are lost and the end of scan carries ``rec_overrun``. It reads bins only in
slots that updates leave free. Back-to-back updates to one record give the same sums
as if they were spaced.

A record whose last update lies ``BINS`` or more epochs behind the slice's oldest
unwritten update has its live bins cleared within 2^21 epoch ends, also while
``rec_credit`` is withheld and while every scan is abandoned. When the credits return
while fewer than 2^27 - ``BINS`` ended epochs wait for their end of scan, the slice sends
an end of scan for every one of them, in order, with ``rec_overrun`` on those it
abandoned.

When ``rst_core_n`` is released the slice writes all 256 epoch words, one a cycle, and
then raises ``ready``. While ``ready`` is low it takes no entry and sends no record.

Memory accesses
---------------

This section states which memory macros each operation enables. Releases 1.3 to 1.5
enable every bin macro of a slice in every read slot that issues an operation. From
release 1.6 an operation enables only the macros that it uses, and the clock pin of
every macro is gated by that macro's enable, so that a macro's clock pin sees a rising
edge only in a cycle in which its enable is high. ``scan_en`` opens every gate in
shift mode, where the macros' enables are not constrained.

Each slice holds one pair of bin macros for each of its ``BINS`` bins (the low and the
high half of the bin) and one epoch macro. Bin ``b`` of a record is the ring position
``b``; an update's current bin is the ring position of its epoch.

.. list-table:: Macros enabled in a slice, from release 1.6
   :header-rows: 1

   * - Operation
     - Cycle
     - Bin pairs enabled
     - Epoch macro
   * - Update
     - Read slot in which it issues
     - Its current bin's pair
     - Enabled (read)
   * - Record read
     - Read slot in which it issues
     - The pair ``offset`` ring positions behind the ring position of "now", and
       none for an offset of ``BINS`` or more
     - Enabled (read)
   * - Forced visit of the dormancy check
     - Read slot in which it issues
     - None
     - Enabled (read)
   * - Update, write
     - Write slot three cycles after its issue
     - Its current bin's pair, and the pair of every live bin found stale, which is
       written as zeros without having been read
     - Enabled when the update writes its epoch word, which it does unless the word
       already names its epoch with its current bin live
   * - Forced visit, write
     - Write slot three cycles after its issue
     - None
     - Enabled when the visit clears the record's live bins
   * - Scan
     - Write slot that the scanner takes
     - The pair of the bin that it scans
     - Enabled (read)
   * - Dormancy check read
     - Write slot left free by the update pipe and the scanner
     - None
     - Enabled (read). In a slot that the check selects and then yields to an end of
       scan, the epoch macro is enabled all the same and its word is not used
   * - Clear of a dormant record by the scanner
     - Write slot in which the clear is written
     - None
     - Enabled (written)
   * - Sweep after reset
     - Each of the 256 cycles of the sweep
     - None
     - Enabled (written with zeros)

In any other cycle no macro of the slice is enabled, and no operation enables a macro
that the table does not name for it.

.. list-table:: Macros enabled at the top, from release 1.6
   :header-rows: 1

   * - Macro
     - Enabled in a cycle in which
   * - Key macro of slice ``s``
     - the merge reads a key of slice ``s``, or a key command for slice ``s`` is granted
   * - Export register file, write port (``wclk``)
     - a record is written into the export queue
   * - Export register file, read port (``rclk``)
     - the queue issues a read, which it decides from registers alone: some record
       is queued and not both the skid register and the read output are full.
       ``exp_ready`` reaches no macro's enable or clock gate.

The project's own simulation check of macro enables (``make check-enables``) compares
every macro's enable and every rising edge at its clock pins with these tables, cycle
by cycle, on the slice's and the top's testbench runs.

Three-bin derivative (release 1.7)
----------------------------------

Release 1.7 is built with ``BINS`` = 3, for chips whose collector drains the export
stream every epoch and needs three epochs of history. Its ports, widths, clocks, modes,
registers and cycle counts are those given above, and ``ID`` reads the same value. Every
rule written in ``BINS`` holds with 3 in its place, and the figures that differ are
these.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``BINS`` = 4
     - Release 1.7
   * - Epochs whose bins a record holds (Epochs)
     - The last 4
     - The last 3
   * - Distance behind the current epoch at which a bin is gone, and at which a record's
       live bins are cleared (Epochs, Slice partition)
     - 4 epochs or more
     - 3 epochs or more
   * - ``RECORD_READ`` offsets k that return a bin, and offsets that return zeros in all
       five response words (Commands)
     - 0 to 3, and 4 to 7
     - 0 to 2, and 3 to 7
   * - Epoch end by which the scan of epoch E must have ended, or it is abandoned with
       the overrun flag (Epochs, Slice partition)
     - The end of E+3, which opens E+4
     - The end of E+2, which opens E+3
   * - Ended epochs that may wait for their end-of-epoch record or end of scan (Epochs,
       Slice partition)
     - Fewer than 2^27 - 4
     - Fewer than 2^27 - 3
   * - Bin macros of a slice (Memory accesses)
     - Pairs 0 to 3, eight macros
     - Pairs 0 to 2, six macros

A stall of ``exp_ready`` for 2^27 - 3 one-cycle epochs still takes about 0.13 s.

The minimum epoch for lossless export at full load stays 2,048 cycles, because it is set
by the start of the following epoch and not by ``BINS``. With all 1,024 flows active,
each of a slice's 256 records takes its first update of the new epoch within the
epoch's first 512 cycles, and each such update writes the record's epoch word, so the
scan of the epoch just ended gets no slot until about cycle 512. The scan then reads
one record every two cycles and ends about cycle 1,024. The four slices' records leave
the port at one a cycle, from about cycle 512 to about cycle 1,536. The epoch after
that again holds the scans off for its first 512 cycles, so every epoch's export must
end within the following epoch, or the backlog grows each epoch until a scan is
abandoned. An epoch of 2,048 cycles meets this with about 500 cycles to spare for
stalls of ``exp_ready``. ``BINS`` sets only how late a scan is abandoned, so a backlog
left by such stalls is abandoned one epoch sooner than at four bins.

The dormancy walk's bounds do not depend on ``BINS``. A record whose last update lies
3 or more epochs behind has its live bins cleared within 2^21 epoch ends, and a slice
takes a forced slot at most once in 4,096 epoch ends, never with epochs of at least
2,048 cycles.

The tables under Memory accesses hold for release 1.7 as for release 1.6, with three
pairs (0 to 2) of ``fakeram_256x64`` macros and the epoch macro in each slice. Ring
positions count modulo 3, so a record read with offset k enables the pair at
(p - k) modulo 3 for k of 0 to 2, where p is the ring position of "now", and no pair
for k of 3 to 7. An update's write zeros at most the two pairs other than its current
one. The macros at the top are unchanged. The check of macro enables runs on release
1.7's sources as ``make 3bin-check-enables``.
