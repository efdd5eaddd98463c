include = ["signoff/fae_slice.limits.toml", "signoff/fae_slice_eco.except.toml"]
name = "fae_slice_eco"
design = "designs/fae_slice_eco.json"

[files]
synth = "build/eco/fae_slice/synth/synth.v"
def = "build/eco/fae_slice/pnr/eco.def"
gds = "build/eco/fae_slice/pnr/eco.gds"

# FROZEN LAYOUT
# The dormancy walk is placed and routed on release 1.3's routed slice. Its pins,
# outline and every kept start cell stay where they were.
[frozen]
start = "build/fae_slice/pnr/5_route.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.4 changes the slice's logic by a functional ECO of its routed database; no pin moves and no start cell is moved, and the start cells listed as excepted in the included file are the gates of the changed registers' old cones, which the ECO removes"

# ECO TARGETS
# Set from the plan before the ECO's first sign-off run: 28 new flops and a few hundred
# gates of new logic with their repair buffers, few old gates freed, no start cell moved.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# The Interface specification's bounds on the walk, from the slice testbench.
[[goal]]
figure = "bench_clear_bound_ends"
max = 2097152

[[goal]]
figure = "bench_forced_slot_interval_ends"
min = 4096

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
