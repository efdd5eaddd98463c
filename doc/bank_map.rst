Record bank map
===============

Each slice keeps the records of its 256 flows in nine SRAM macros, all addressed by the
record index (flow bits [9:2]). Bin ``b`` of every record takes two ``fakeram_256x64``
macros. The low macro holds bin bits [63:0] and the high macro bin bits [127:64], and
both are read in the same read slot and written in the same write slot. A bin has the
layout of export record bits [191:64]. One ``fakeram7_256x32`` macro holds the epoch
word of every record.

========  ===============  =====  ==========
Bin bits  Field            Macro  Macro bits
========  ===============  =====  ==========
[127:80]  bytes [47:0]     high   [63:16]
[79:64]   packets [23:8]   high   [15:0]
[63:56]   packets [7:0]    low    [63:56]
[55:16]   latency [39:0]   low    [55:16]
[15:0]    depth maximum    low    [15:0]
========  ===============  =====  ==========

==========  ====================================================================
Epoch bits  Field
==========  ====================================================================
[26:0]      Last epoch in which the record was updated, compared modulo 2^27
[27 + b]    Live bit of bin ``b``, for b = 0 to 3
[31]        Spare, written 0
==========  ====================================================================

A dormant record's clear writes its epoch word with no live bit. In release 1.4 the
scanner, the dormancy walk and the walk's forced visits all write such clears, and no
other field or macro changes.

Macro instances
---------------

The low half of bin ``b`` is ``gen_bin[b].u_low`` and the high half
``gen_bin[b].u_high``, both ``fae_bin_ram`` wrappers. The epoch macro is ``u_epoch``, a
``fae_epoch_ram``. Each wrapper holds its macro as ``u_ram``. The nine macros stand in one
row along the slice's north edge. Every low half is mirrored (MY), so each pair faces its
pins across a 10 um channel. The epoch macro ends the row at its east end and is mirrored
as well, so its pins face east into a 3.75 um pin strip of its own beside the ports.

Positions are lower-left corners in the slice's R0 frame. The table was printed by
``python3 flow/common/macro_table.py 5_route.def`` from the routed slice of run R15
(187 x 81 um). Release 1.4's ECO moves no start cell, and its frozen check holds every
macro in place. Release 1.5, the 1,100 MHz grade, is a new layout on release 1.3's
floorplan, and the same script prints the same table from its routed slice (R35). The
bank map is the same in all three releases. In ``u_slice1`` to ``u_slice3`` the slice's own orientation on the die
(MX, MY, R180) applies on top.

===========================  ===================  ===========  ===============
Instance                     Master               Orientation  Lower left (um)
===========================  ===================  ===========  ===============
``gen_bin[0].u_low.u_ram``   ``fakeram_256x64``   MY           0.540, 38.448
``gen_bin[0].u_high.u_ram``  ``fakeram_256x64``   R0           27.260, 38.448
``gen_bin[1].u_low.u_ram``   ``fakeram_256x64``   MY           43.980, 38.448
``gen_bin[1].u_high.u_ram``  ``fakeram_256x64``   R0           70.700, 38.448
``gen_bin[2].u_low.u_ram``   ``fakeram_256x64``   MY           87.420, 38.448
``gen_bin[2].u_high.u_ram``  ``fakeram_256x64``   R0           114.140, 38.448
``gen_bin[3].u_low.u_ram``   ``fakeram_256x64``   MY           130.860, 38.448
``gen_bin[3].u_high.u_ram``  ``fakeram_256x64``   R0           157.580, 38.448
``u_epoch.u_ram``            ``fakeram7_256x32``  MY           174.300, 38.448
===========================  ===================  ===========  ===============

Three-bin derivative (release 1.7)
----------------------------------

At ``BINS`` = 3 a slice keeps its records in seven macros, three bin pairs and the epoch
macro. Each bin is split over its pair as in the table above. In the epoch word the
live bits of bins 0 to 2 take bits [29:27], and bits [31:30] are spare and written 0.

The instances keep their names, ``gen_bin[0]`` to ``gen_bin[2]`` with ``u_low`` and
``u_high`` and the epoch macro ``u_epoch``. The three facing pairs stand along the north
edge from the west, low half mirrored (MY), each around its 10 um pin channel. The epoch
macro ends the row at its east end, also mirrored, with its pins facing east into a pin
strip of 4.04 um. The row stands at y = 41.424 um, the highest multiple of the 0.048 um
track pitch at which the 42 um macros fit under the core's top edge.

Positions are lower-left corners in the R0 frame of the 143.848 x 84 um slice, as the
slice's floorplan printed them in run R43. In ``u_slice1`` to ``u_slice3`` the slice's
orientation on the die (MX, MY, R180) applies on top.

===========================  ===================  ===========  ===============
Instance                     Master               Orientation  Lower left (um)
===========================  ===================  ===========  ===============
``gen_bin[0].u_low.u_ram``   ``fakeram_256x64``   MY           0.540, 41.424
``gen_bin[0].u_high.u_ram``  ``fakeram_256x64``   R0           27.260, 41.424
``gen_bin[1].u_low.u_ram``   ``fakeram_256x64``   MY           43.980, 41.424
``gen_bin[1].u_high.u_ram``  ``fakeram_256x64``   R0           70.700, 41.424
``gen_bin[2].u_low.u_ram``   ``fakeram_256x64``   MY           87.420, 41.424
``gen_bin[2].u_high.u_ram``  ``fakeram_256x64``   R0           114.140, 41.424
``u_epoch.u_ram``            ``fakeram7_256x32``  MY           130.860, 41.424
===========================  ===================  ===========  ===============
