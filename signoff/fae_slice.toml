include = "signoff/fae_slice.limits.toml"
design = "designs/fae_slice.json"

[files]
synth = "build/fae_slice/synth/synth.v"
def = "build/fae_slice/pnr/5_route.def"
gds = "build/fae_slice/pnr/5_route.gds"

[[mode]]
name = "func"
sdc = ["constraints/fae_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fae_slice.shift.sdc"]

# PORT BUDGETS
# The slice's own budgets, derived in the Design plan under Budgets.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# COVERAGE
[[coverage.exclude]]
module = "fae_slice_merge"
text = ["bytes_new = bytes_sum[48] ?"]
reason = "the byte sum saturates only after about 2^32 updates of 65,535 bytes to one flow in one epoch, 8.6 billion cycles at the slice's rate of one update every two cycles, which no bench run reaches; the packet and latency sums, built the same way, saturate in the saturate run"
