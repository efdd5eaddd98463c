include = "signoff/fae_engine.limits.toml"
design = "designs/fae_engine.json"
patience = 3

[files]
synth = "build/fae_engine/synth/synth.v"
def = "build/fae_engine/pnr/final.def"
gds = "build/fae_engine/pnr/final.gds"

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
  ["M9", 9.344, 4.5], ["M9", 9.344, 10.5], ["M9", 9.344, 16.5], ["M9", 20.144, 4.5],
  ["M9", 20.144, 10.5], ["M9", 20.144, 16.5], ["M9", 9.344, 54.5], ["M9", 9.344, 60.5],
  ["M9", 9.344, 66.5], ["M9", 20.144, 54.5], ["M9", 20.144, 60.5], ["M9", 20.144, 66.5],
  ["M9", 9.344, 104.5], ["M9", 9.344, 110.5], ["M9", 9.344, 116.5], ["M9", 20.144, 104.5],
  ["M9", 20.144, 110.5], ["M9", 20.144, 116.5], ["M9", 9.344, 154.5], ["M9", 9.344, 160.5],
  ["M9", 9.344, 166.5], ["M9", 20.144, 154.5], ["M9", 20.144, 160.5], ["M9", 20.144, 166.5],
  ["M9", 63.344, 4.5], ["M9", 63.344, 10.5], ["M9", 63.344, 16.5], ["M9", 63.344, 54.5],
  ["M9", 63.344, 60.5], ["M9", 63.344, 66.5], ["M9", 63.344, 104.5], ["M9", 63.344, 110.5],
  ["M9", 63.344, 116.5], ["M9", 63.344, 154.5], ["M9", 63.344, 160.5], ["M9", 63.344, 166.5],
  ["M9", 117.344, 4.5], ["M9", 117.344, 10.5], ["M9", 117.344, 16.5], ["M9", 117.344, 54.5],
  ["M9", 117.344, 60.5], ["M9", 117.344, 66.5], ["M9", 117.344, 104.5], ["M9", 117.344, 110.5],
  ["M9", 117.344, 116.5], ["M9", 117.344, 154.5], ["M9", 117.344, 160.5], ["M9", 117.344, 166.5],
  ["M9", 160.544, 4.5], ["M9", 160.544, 10.5], ["M9", 160.544, 16.5], ["M9", 160.544, 54.5],
  ["M9", 160.544, 60.5], ["M9", 160.544, 66.5], ["M9", 160.544, 104.5], ["M9", 160.544, 110.5],
  ["M9", 160.544, 116.5], ["M9", 160.544, 154.5], ["M9", 160.544, 160.5], ["M9", 160.544, 166.5],
  ["M9", 214.544, 4.5], ["M9", 214.544, 10.5], ["M9", 214.544, 16.5], ["M9", 214.544, 54.5],
  ["M9", 214.544, 60.5], ["M9", 214.544, 66.5], ["M9", 214.544, 104.5], ["M9", 214.544, 110.5],
  ["M9", 214.544, 116.5], ["M9", 214.544, 154.5], ["M9", 214.544, 160.5], ["M9", 214.544, 166.5],
  ["M9", 268.544, 4.5], ["M9", 268.544, 10.5], ["M9", 268.544, 16.5], ["M9", 268.544, 54.5],
  ["M9", 268.544, 60.5], ["M9", 268.544, 66.5], ["M9", 268.544, 104.5], ["M9", 268.544, 110.5],
  ["M9", 268.544, 116.5], ["M9", 268.544, 154.5], ["M9", 268.544, 160.5], ["M9", 268.544, 166.5],
  ["M9", 311.744, 4.5], ["M9", 311.744, 10.5], ["M9", 311.744, 16.5], ["M9", 311.744, 54.5],
  ["M9", 311.744, 60.5], ["M9", 311.744, 66.5], ["M9", 311.744, 104.5], ["M9", 311.744, 110.5],
  ["M9", 311.744, 116.5], ["M9", 311.744, 154.5], ["M9", 311.744, 160.5], ["M9", 311.744, 166.5],
  ["M9", 365.744, 4.5], ["M9", 365.744, 10.5], ["M9", 365.744, 16.5], ["M9", 365.744, 54.5],
  ["M9", 365.744, 60.5], ["M9", 365.744, 66.5], ["M9", 365.744, 104.5], ["M9", 365.744, 110.5],
  ["M9", 365.744, 116.5], ["M9", 365.744, 154.5], ["M9", 365.744, 160.5], ["M9", 365.744, 166.5],
  ["M9", 408.944, 4.5], ["M9", 408.944, 10.5], ["M9", 408.944, 16.5], ["M9", 419.744, 4.5],
  ["M9", 419.744, 10.5], ["M9", 419.744, 16.5], ["M9", 408.944, 54.5], ["M9", 408.944, 60.5],
  ["M9", 408.944, 66.5], ["M9", 419.744, 54.5], ["M9", 419.744, 60.5], ["M9", 419.744, 66.5],
  ["M9", 408.944, 104.5], ["M9", 408.944, 110.5], ["M9", 408.944, 116.5], ["M9", 419.744, 104.5],
  ["M9", 419.744, 110.5], ["M9", 419.744, 116.5], ["M9", 408.944, 154.5], ["M9", 408.944, 160.5],
  ["M9", 408.944, 166.5], ["M9", 419.744, 154.5], ["M9", 419.744, 160.5], ["M9", 419.744, 166.5],
]

sources.VSS = [
  ["M9", 36.344, 29.5], ["M9", 36.344, 35.5], ["M9", 36.344, 41.5], ["M9", 36.344, 79.5],
  ["M9", 36.344, 85.5], ["M9", 36.344, 91.5], ["M9", 36.344, 129.5], ["M9", 36.344, 135.5],
  ["M9", 36.344, 141.5], ["M9", 90.344, 29.5], ["M9", 90.344, 35.5], ["M9", 90.344, 41.5],
  ["M9", 90.344, 79.5], ["M9", 90.344, 85.5], ["M9", 90.344, 91.5], ["M9", 90.344, 129.5],
  ["M9", 90.344, 135.5], ["M9", 90.344, 141.5], ["M9", 133.544, 29.5], ["M9", 133.544, 35.5],
  ["M9", 133.544, 41.5], ["M9", 144.344, 29.5], ["M9", 144.344, 35.5], ["M9", 144.344, 41.5],
  ["M9", 133.544, 79.5], ["M9", 133.544, 85.5], ["M9", 133.544, 91.5], ["M9", 144.344, 79.5],
  ["M9", 144.344, 85.5], ["M9", 144.344, 91.5], ["M9", 133.544, 129.5], ["M9", 133.544, 135.5],
  ["M9", 133.544, 141.5], ["M9", 144.344, 129.5], ["M9", 144.344, 135.5], ["M9", 144.344, 141.5],
  ["M9", 187.544, 29.5], ["M9", 187.544, 35.5], ["M9", 187.544, 41.5], ["M9", 187.544, 79.5],
  ["M9", 187.544, 85.5], ["M9", 187.544, 91.5], ["M9", 187.544, 129.5], ["M9", 187.544, 135.5],
  ["M9", 187.544, 141.5], ["M9", 241.544, 29.5], ["M9", 241.544, 35.5], ["M9", 241.544, 41.5],
  ["M9", 241.544, 79.5], ["M9", 241.544, 85.5], ["M9", 241.544, 91.5], ["M9", 241.544, 129.5],
  ["M9", 241.544, 135.5], ["M9", 241.544, 141.5], ["M9", 284.744, 29.5], ["M9", 284.744, 35.5],
  ["M9", 284.744, 41.5], ["M9", 295.544, 29.5], ["M9", 295.544, 35.5], ["M9", 295.544, 41.5],
  ["M9", 284.744, 79.5], ["M9", 284.744, 85.5], ["M9", 284.744, 91.5], ["M9", 295.544, 79.5],
  ["M9", 295.544, 85.5], ["M9", 295.544, 91.5], ["M9", 284.744, 129.5], ["M9", 284.744, 135.5],
  ["M9", 284.744, 141.5], ["M9", 295.544, 129.5], ["M9", 295.544, 135.5], ["M9", 295.544, 141.5],
  ["M9", 338.744, 29.5], ["M9", 338.744, 35.5], ["M9", 338.744, 41.5], ["M9", 338.744, 79.5],
  ["M9", 338.744, 85.5], ["M9", 338.744, 91.5], ["M9", 338.744, 129.5], ["M9", 338.744, 135.5],
  ["M9", 338.744, 141.5], ["M9", 392.744, 29.5], ["M9", 392.744, 35.5], ["M9", 392.744, 41.5],
  ["M9", 392.744, 79.5], ["M9", 392.744, 85.5], ["M9", 392.744, 91.5], ["M9", 392.744, 129.5],
  ["M9", 392.744, 135.5], ["M9", 392.744, 141.5],
]

# HARDENED SLICE
[[macro]]
name = "fae_slice"
lef = "build/fae_slice/pnr/fae_slice.lef"
gds = "build/fae_slice/pnr/5_route.gds"
lib = { slow = "build/fae_slice/pnr/fae_slice_SS.lib", typical = "build/fae_slice/pnr/fae_slice_TT.lib", fast = "build/fae_slice/pnr/fae_slice_FF.lib" }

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
