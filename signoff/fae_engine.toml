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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after global placement"

# CROSSINGS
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
