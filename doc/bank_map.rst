Record bank map
===============

Each slice keeps bin ``b`` of its 256 records in two ``fakeram_256x64`` macros, addressed
by record index (flow bits [9:2]). The low macro holds bin bits [63:0] and the high macro
bin bits [127:64], in the bin layout that the export record uses at bits [191:64].

.. list-table::
   :header-rows: 1

   * - Bin bits
     - Field
     - Macro
     - Macro bits
   * - [127:80]
     - bytes [47:0]
     - high
     - [63:16]
   * - [79:64]
     - packets [23:8]
     - high
     - [15:0]
   * - [63:56]
     - packets [7:0]
     - low
     - [63:56]
   * - [55:16]
     - latency [39:0]
     - low
     - [55:16]
   * - [15:0]
     - depth maximum
     - low
     - [15:0]

Both halves of a bin are read in the same read slot and written in the same write slot.

Slice macros
------------

Positions are the lower-left corners in the slice's R0 frame (182 x 90 um), west to east.
The bin macros (16.72 x 42 um) form one row along the north edge in facing pairs around
10 um pin channels. Their pins are on the west edge in R0, so each low half is mirrored
(MY) to face its high half across the channel. The epoch macro stands at the west end of
the logic band, mirrored so that its pins face the logic. These are the placed
positions, on the row and M4 track grid. In ``u_slice2`` and ``u_slice3`` (MY and R180) the row runs east to
west on the die.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Holds
     - Orientation
     - Lower left (um)
   * - ``gen_bin[0].u_low``
     - ``fakeram_256x64``
     - bin 0, bits [63:0]
     - MY
     - 0.54, 47.52
   * - ``gen_bin[0].u_high``
     - ``fakeram_256x64``
     - bin 0, bits [127:64]
     - R0
     - 27.26, 47.52
   * - ``gen_bin[1].u_low``
     - ``fakeram_256x64``
     - bin 1, bits [63:0]
     - MY
     - 43.98, 47.52
   * - ``gen_bin[1].u_high``
     - ``fakeram_256x64``
     - bin 1, bits [127:64]
     - R0
     - 70.70, 47.52
   * - ``gen_bin[2].u_low``
     - ``fakeram_256x64``
     - bin 2, bits [63:0]
     - MY
     - 87.42, 47.52
   * - ``gen_bin[2].u_high``
     - ``fakeram_256x64``
     - bin 2, bits [127:64]
     - R0
     - 114.14, 47.52
   * - ``gen_bin[3].u_low``
     - ``fakeram_256x64``
     - bin 3, bits [63:0]
     - MY
     - 130.86, 47.52
   * - ``gen_bin[3].u_high``
     - ``fakeram_256x64``
     - bin 3, bits [127:64]
     - R0
     - 157.58, 47.52
   * - ``u_epoch``
     - ``fakeram7_256x32``
     - epoch words
     - MY
     - 0.54, 2.16

The Instance column names the wrapper instances (``fae_bin_ram`` and ``fae_epoch_ram``)
in the slice RTL, each holding one macro as ``u_ram``. If the RTL renames them, this
column is the only place to change.

Epoch word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [26:0]
     - Last epoch in which the record was updated, compared modulo 2^27
   * - [27 + b]
     - Live bit of bin ``b``, for b = 0 to 3
   * - [31]
     - Spare, written 0

At ``BINS`` = 5 the live bits take [31:27] and no bit is spare. At ``BINS`` = 3 they take
[29:27] and bits [31:30] are spare. After a core reset every word is written with last
epoch 0 and no live bit.

Top macros
----------

Positions are the lower-left corners on the die. The key macros sit in two facing
columns in the spine, each key macro beside the slice whose flows it holds, with the
merge in the 20 um between them. The register files stand as two facing pairs stacked at
the south edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Holds
     - Orientation
     - Lower left (um)
   * - ``u_key_table.g_ram[0].u_ram``
     - ``fakeram_256x64``
     - keys of slice 0 (flows 4r)
     - MY
     - 187.00, 103.50
   * - ``u_key_table.g_ram[1].u_ram``
     - ``fakeram_256x64``
     - keys of slice 1 (flows 4r+1)
     - MY
     - 187.00, 60.50
   * - ``u_key_table.g_ram[2].u_ram``
     - ``fakeram_256x64``
     - keys of slice 2 (flows 4r+2)
     - R0
     - 226.28, 103.50
   * - ``u_key_table.g_ram[3].u_ram``
     - ``fakeram_256x64``
     - keys of slice 3 (flows 4r+3)
     - R0
     - 226.28, 60.50
   * - ``u_export_queue.g_ram[0].u_ram``
     - ``fakeregfile_64x64``
     - export record bits [63:0]
     - MY
     - 187.00, 2.16
   * - ``u_export_queue.g_ram[1].u_ram``
     - ``fakeregfile_64x64``
     - export record bits [127:64]
     - R0
     - 205.64, 2.16
   * - ``u_export_queue.g_ram[2].u_ram``
     - ``fakeregfile_64x64``
     - export record bits [191:128]
     - MY
     - 187.00, 30.66
   * - ``u_export_queue.g_ram[3].u_ram``
     - ``fakeregfile_64x64``
     - export record bits [255:192]
     - R0
     - 205.64, 30.66

Key macros are addressed by record index r, and each export file by queue entry. The
instances are ``fae_key_ram`` and ``fae_export_ram`` wrappers in the top RTL, each
holding one macro as ``u_macro``. As in the slice, only the Instance column changes if
the RTL renames them.
