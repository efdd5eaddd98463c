# The top of release 1.7, the three-bin derivative, laid out afresh at 1.0 GHz in the
# derivative's outline around its slices. The limits are release 1.6's with the derivative's
# outline and power goals.
include = "signoff/fae_engine_3bin.limits.toml"
name = "fae_engine_3bin"
design = "designs/fae_engine_3bin.json"
patience = 3

[files]
synth = "build/3bin/fae_engine/synth/synth.v"
def = "build/3bin/fae_engine/pnr/final.def"
gds = "build/3bin/fae_engine/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fae_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fae_engine.shift.sdc"]

# POWER
# Bumps stand over the die on a 50 um grid for each rail, a usual pitch for a fine flip-chip
# array, with the VSS grid offset by 25 um in x and y from the VDD grid. Each bump is a 16 um
# pad that lands on the M9 straps of its rail wholly under it, so it is given as points on
# those straps at its centre and 6 um to either side. The lists are written by
# flow/fae_engine/bump_sources.py from the routed DEF.
[power]
sources.VDD = [
  ["M9", 9.744, 4.5], ["M9", 9.744, 10.5], ["M9", 9.744, 16.5], ["M9", 19.744, 4.5],
  ["M9", 19.744, 10.5], ["M9", 19.744, 16.5], ["M9", 9.744, 54.5], ["M9", 9.744, 60.5],
  ["M9", 9.744, 66.5], ["M9", 19.744, 54.5], ["M9", 19.744, 60.5], ["M9", 19.744, 66.5],
  ["M9", 9.744, 104.5], ["M9", 9.744, 110.5], ["M9", 9.744, 116.5], ["M9", 19.744, 104.5],
  ["M9", 19.744, 110.5], ["M9", 19.744, 116.5], ["M9", 9.744, 154.5], ["M9", 9.744, 160.5],
  ["M9", 9.744, 166.5], ["M9", 19.744, 154.5], ["M9", 19.744, 160.5], ["M9", 19.744, 166.5],
  ["M9", 59.744, 4.5], ["M9", 59.744, 10.5], ["M9", 59.744, 16.5], ["M9", 69.744, 4.5],
  ["M9", 69.744, 10.5], ["M9", 69.744, 16.5], ["M9", 59.744, 54.5], ["M9", 59.744, 60.5],
  ["M9", 59.744, 66.5], ["M9", 69.744, 54.5], ["M9", 69.744, 60.5], ["M9", 69.744, 66.5],
  ["M9", 59.744, 104.5], ["M9", 59.744, 110.5], ["M9", 59.744, 116.5], ["M9", 69.744, 104.5],
  ["M9", 69.744, 110.5], ["M9", 69.744, 116.5], ["M9", 59.744, 154.5], ["M9", 59.744, 160.5],
  ["M9", 59.744, 166.5], ["M9", 69.744, 154.5], ["M9", 69.744, 160.5], ["M9", 69.744, 166.5],
  ["M9", 109.744, 4.5], ["M9", 109.744, 10.5], ["M9", 109.744, 16.5], ["M9", 119.744, 4.5],
  ["M9", 119.744, 10.5], ["M9", 119.744, 16.5], ["M9", 109.744, 54.5], ["M9", 109.744, 60.5],
  ["M9", 109.744, 66.5], ["M9", 119.744, 54.5], ["M9", 119.744, 60.5], ["M9", 119.744, 66.5],
  ["M9", 109.744, 104.5], ["M9", 109.744, 110.5], ["M9", 109.744, 116.5], ["M9", 119.744, 104.5],
  ["M9", 119.744, 110.5], ["M9", 119.744, 116.5], ["M9", 109.744, 154.5], ["M9", 109.744, 160.5],
  ["M9", 109.744, 166.5], ["M9", 119.744, 154.5], ["M9", 119.744, 160.5], ["M9", 119.744, 166.5],
  ["M9", 159.744, 4.5], ["M9", 159.744, 10.5], ["M9", 159.744, 16.5], ["M9", 169.744, 4.5],
  ["M9", 169.744, 10.5], ["M9", 169.744, 16.5], ["M9", 159.744, 54.5], ["M9", 159.744, 60.5],
  ["M9", 159.744, 66.5], ["M9", 169.744, 54.5], ["M9", 169.744, 60.5], ["M9", 169.744, 66.5],
  ["M9", 159.744, 104.5], ["M9", 159.744, 110.5], ["M9", 159.744, 116.5], ["M9", 169.744, 104.5],
  ["M9", 169.744, 110.5], ["M9", 169.744, 116.5], ["M9", 159.744, 154.5], ["M9", 159.744, 160.5],
  ["M9", 159.744, 166.5], ["M9", 169.744, 154.5], ["M9", 169.744, 160.5], ["M9", 169.744, 166.5],
  ["M9", 209.744, 4.5], ["M9", 209.744, 10.5], ["M9", 209.744, 16.5], ["M9", 219.744, 4.5],
  ["M9", 219.744, 10.5], ["M9", 219.744, 16.5], ["M9", 209.744, 54.5], ["M9", 209.744, 60.5],
  ["M9", 209.744, 66.5], ["M9", 219.744, 54.5], ["M9", 219.744, 60.5], ["M9", 219.744, 66.5],
  ["M9", 209.744, 104.5], ["M9", 209.744, 110.5], ["M9", 209.744, 116.5], ["M9", 219.744, 104.5],
  ["M9", 219.744, 110.5], ["M9", 219.744, 116.5], ["M9", 209.744, 154.5], ["M9", 209.744, 160.5],
  ["M9", 209.744, 166.5], ["M9", 219.744, 154.5], ["M9", 219.744, 160.5], ["M9", 219.744, 166.5],
  ["M9", 259.744, 4.5], ["M9", 259.744, 10.5], ["M9", 259.744, 16.5], ["M9", 269.744, 4.5],
  ["M9", 269.744, 10.5], ["M9", 269.744, 16.5], ["M9", 259.744, 54.5], ["M9", 259.744, 60.5],
  ["M9", 259.744, 66.5], ["M9", 269.744, 54.5], ["M9", 269.744, 60.5], ["M9", 269.744, 66.5],
  ["M9", 259.744, 104.5], ["M9", 259.744, 110.5], ["M9", 259.744, 116.5], ["M9", 269.744, 104.5],
  ["M9", 269.744, 110.5], ["M9", 269.744, 116.5], ["M9", 259.744, 154.5], ["M9", 259.744, 160.5],
  ["M9", 259.744, 166.5], ["M9", 269.744, 154.5], ["M9", 269.744, 160.5], ["M9", 269.744, 166.5],
  ["M9", 309.744, 4.5], ["M9", 309.744, 10.5], ["M9", 309.744, 16.5], ["M9", 319.744, 4.5],
  ["M9", 319.744, 10.5], ["M9", 319.744, 16.5], ["M9", 309.744, 54.5], ["M9", 309.744, 60.5],
  ["M9", 309.744, 66.5], ["M9", 319.744, 54.5], ["M9", 319.744, 60.5], ["M9", 319.744, 66.5],
  ["M9", 309.744, 104.5], ["M9", 309.744, 110.5], ["M9", 309.744, 116.5], ["M9", 319.744, 104.5],
  ["M9", 319.744, 110.5], ["M9", 319.744, 116.5], ["M9", 309.744, 154.5], ["M9", 309.744, 160.5],
  ["M9", 309.744, 166.5], ["M9", 319.744, 154.5], ["M9", 319.744, 160.5], ["M9", 319.744, 166.5],
]

sources.VSS = [
  ["M9", 34.744, 29.5], ["M9", 34.744, 35.5], ["M9", 34.744, 41.5], ["M9", 44.744, 29.5],
  ["M9", 44.744, 35.5], ["M9", 44.744, 41.5], ["M9", 34.744, 79.5], ["M9", 34.744, 85.5],
  ["M9", 34.744, 91.5], ["M9", 44.744, 79.5], ["M9", 44.744, 85.5], ["M9", 44.744, 91.5],
  ["M9", 34.744, 129.5], ["M9", 34.744, 135.5], ["M9", 34.744, 141.5], ["M9", 44.744, 129.5],
  ["M9", 44.744, 135.5], ["M9", 44.744, 141.5], ["M9", 84.744, 29.5], ["M9", 84.744, 35.5],
  ["M9", 84.744, 41.5], ["M9", 94.744, 29.5], ["M9", 94.744, 35.5], ["M9", 94.744, 41.5],
  ["M9", 84.744, 79.5], ["M9", 84.744, 85.5], ["M9", 84.744, 91.5], ["M9", 94.744, 79.5],
  ["M9", 94.744, 85.5], ["M9", 94.744, 91.5], ["M9", 84.744, 129.5], ["M9", 84.744, 135.5],
  ["M9", 84.744, 141.5], ["M9", 94.744, 129.5], ["M9", 94.744, 135.5], ["M9", 94.744, 141.5],
  ["M9", 134.744, 29.5], ["M9", 134.744, 35.5], ["M9", 134.744, 41.5], ["M9", 144.744, 29.5],
  ["M9", 144.744, 35.5], ["M9", 144.744, 41.5], ["M9", 134.744, 79.5], ["M9", 134.744, 85.5],
  ["M9", 134.744, 91.5], ["M9", 144.744, 79.5], ["M9", 144.744, 85.5], ["M9", 144.744, 91.5],
  ["M9", 134.744, 129.5], ["M9", 134.744, 135.5], ["M9", 134.744, 141.5], ["M9", 144.744, 129.5],
  ["M9", 144.744, 135.5], ["M9", 144.744, 141.5], ["M9", 184.744, 29.5], ["M9", 184.744, 35.5],
  ["M9", 184.744, 41.5], ["M9", 194.744, 29.5], ["M9", 194.744, 35.5], ["M9", 194.744, 41.5],
  ["M9", 184.744, 79.5], ["M9", 184.744, 85.5], ["M9", 184.744, 91.5], ["M9", 194.744, 79.5],
  ["M9", 194.744, 85.5], ["M9", 194.744, 91.5], ["M9", 184.744, 129.5], ["M9", 184.744, 135.5],
  ["M9", 184.744, 141.5], ["M9", 194.744, 129.5], ["M9", 194.744, 135.5], ["M9", 194.744, 141.5],
  ["M9", 234.744, 29.5], ["M9", 234.744, 35.5], ["M9", 234.744, 41.5], ["M9", 244.744, 29.5],
  ["M9", 244.744, 35.5], ["M9", 244.744, 41.5], ["M9", 234.744, 79.5], ["M9", 234.744, 85.5],
  ["M9", 234.744, 91.5], ["M9", 244.744, 79.5], ["M9", 244.744, 85.5], ["M9", 244.744, 91.5],
  ["M9", 234.744, 129.5], ["M9", 234.744, 135.5], ["M9", 234.744, 141.5], ["M9", 244.744, 129.5],
  ["M9", 244.744, 135.5], ["M9", 244.744, 141.5], ["M9", 284.744, 29.5], ["M9", 284.744, 35.5],
  ["M9", 284.744, 41.5], ["M9", 294.744, 29.5], ["M9", 294.744, 35.5], ["M9", 294.744, 41.5],
  ["M9", 284.744, 79.5], ["M9", 284.744, 85.5], ["M9", 284.744, 91.5], ["M9", 294.744, 79.5],
  ["M9", 294.744, 85.5], ["M9", 294.744, 91.5], ["M9", 284.744, 129.5], ["M9", 284.744, 135.5],
  ["M9", 284.744, 141.5], ["M9", 294.744, 129.5], ["M9", 294.744, 135.5], ["M9", 294.744, 141.5],
  ["M9", 334.744, 29.5], ["M9", 334.744, 35.5], ["M9", 334.744, 41.5], ["M9", 344.744, 29.5],
  ["M9", 344.744, 35.5], ["M9", 344.744, 41.5], ["M9", 334.744, 79.5], ["M9", 334.744, 85.5],
  ["M9", 334.744, 91.5], ["M9", 344.744, 79.5], ["M9", 344.744, 85.5], ["M9", 344.744, 91.5],
  ["M9", 334.744, 129.5], ["M9", 334.744, 135.5], ["M9", 334.744, 141.5], ["M9", 344.744, 129.5],
  ["M9", 344.744, 135.5], ["M9", 344.744, 141.5],
]


# HARDENED SLICE
[[macro]]
name = "fae_slice"
lef = "build/3bin/fae_slice/pnr/fae_slice.lef"
gds = "build/3bin/fae_slice/pnr/5_route.gds"
lib = { slow = "build/3bin/fae_slice/pnr/fae_slice_SS.lib", typical = "build/3bin/fae_slice/pnr/fae_slice_TT.lib", fast = "build/3bin/fae_slice/pnr/fae_slice_FF.lib" }
report = "build/signoff/fae_slice_3bin/report.json"

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# PORTS
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a word access to a word address, and nonsequential and sequential transfers are served alike"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_command_unit.ack"]
reason = "the command's four-phase request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_arg", "u_ahb_slave.held_data", "u_ahb_slave.held_opcode"]
reason = "the held command is loaded before the request rises and stays unchanged until the acknowledge has fallen; the core reads it only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_command_unit.response"]
to = ["u_ahb_slave.response_copy"]
reason = "the core holds its response while the acknowledge is high, and the copy's clock gate opens on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the resets follow their pins in a test"

# COVERAGE
[[coverage.exclude]]
module = "fae_command_unit"
text = ["if (upd_carry[3]) begin"]
reason = "UPD_COUNT's top byte first counts after 2^24 accepted updates, 8.4 million cycles at two a cycle, which no bench run reaches; the carries into both middle bytes are covered and the top byte is the same logic"

[[coverage.exclude]]
module = "fae_slice_merge"
text = ["bytes_new = bytes_sum[48] ?", "packets_new = packets_sum[24] ?"]
reason = "the packet sum saturates after 266,305 updates of 63 packets to one flow in one epoch, over 530,000 cycles at a slice's rate of one update every two cycles, which the slice testbench's saturate run covers; the byte sum needs about 2^32 updates and no run reaches it"

[[coverage.exclude]]
module = "fae_update_queue"
text = ["pop_close_kept = head_close[5] ?", "pop_close_added = head_plus_over ?", "pop_rest_kept = head_close[5] ?", "pop_rest_added = head_plus_over ?"]
reason = "an entry's close count reaches 31 only if the entry stays queued for 31 epoch ends with no write behind it, but once writes stop a queue of eight drains at one entry every two cycles; one-tick epochs ending every cycle against a full queue give at most 14 (epoch_close run)"

[[coverage.exclude]]
module = "fae_update_queue"
text = ["lone_close_kept = (pending > 9'd31) ?", "lone_close_added = (pending_plus > 9'd31) ?", "pending_left_kept = (pending > 9'd31) ?", "pending_left_added = (pending_plus > 9'd31) ?", "pending_left = ~ready_seen ?", "(close_on_pending ? (pending_plus == 9'd0) : ~pending_any);"]
reason = "lone ends are owed ahead of an entry only from an entry's close count above 31, which no input reaches, or from ends that arrive while the slice is not ready; a slice is not ready only for its sweep of about 265 cycles after a core reset, and the first epoch end comes at least 2,048 ticks after the release, because EPOCH_LEN resets to 2048 and a new length applies from the next end"
