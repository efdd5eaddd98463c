kind = "block"
kit = "asap7"
cells = 44000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
workload = "test=scan_full"

[power.macro_mw]
fakeram_256x64 = 3.5
fakeram7_256x32 = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_port_to_write_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 12500

[[goal]]
figure = "bench_clear_bound_ends"
max = 2097152

[[goal]]
figure = "bench_forced_slot_interval_ends"
min = 4096

[[goal]]
figure = "power_mw"
max = 37.5
