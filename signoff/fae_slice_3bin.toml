# The slice of release 1.7, the three-bin derivative: release 1.6's function with BINS = 3
# (the sources with the ECO's, release 1.6's and the derivative's patches), laid out afresh
# at 1.0 GHz in the derivative's outline. The limits are release 1.6's with the derivative's
# outline and power goals (Design plan, Three-bin derivative after release 1.6).
include = "signoff/fae_slice_3bin.limits.toml"
name = "fae_slice_3bin"
design = "designs/fae_slice_3bin.json"

[files]
synth = "build/3bin/fae_slice/synth/synth.v"
def = "build/3bin/fae_slice/pnr/5_route.def"
gds = "build/3bin/fae_slice/pnr/5_route.gds"

[[mode]]
name = "func"
sdc = ["constraints/fae_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fae_slice.shift.sdc"]

# PORT BUDGETS
# Release 1.3's split of the slice boundary, 450 ps outside in both directions (Design
# plan, Budgets), as in constraints/fae_slice.func.sdc.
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

# The locked bench saturates only the bin of epoch 0, so this one saturates each ring position in turn.
[[extra_bench]]
top = "fae_slice_saturate_tb"
files = ["build/3bin/tree/model/fae_model_pkg.sv", "tests/fae_slice_saturate_tb.sv"]
plusargs = ["+bin=0", "+bin=1", "+bin=2"]

# COVERAGE
[[coverage.exclude]]
module = "fae_slice_merge"
text = ["bytes_new = bytes_sum[48] ?"]
reason = "the byte sum saturates only after about 2^32 updates of 65,535 bytes to one flow in one epoch, 8.6 billion cycles at the slice's rate of one update every two cycles, which no bench run reaches; the packet and latency sums, built the same way, saturate in the saturate run"
