{
  "top": "fae_slice",
  "files": ["rtl/fae_slice*.v", "rtl/fae_bin_ram.v", "rtl/fae_epoch_ram.v", "rtl/fae_clock_gate.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "fae_slice_tb",
    "files": ["model/fae_model_pkg.sv", "tb/fae_slice_tb.sv"],
    "inc": [],
    "seconds": 30,
    "plusargs": ["+test=latency"]
  },
  "spec": "doc/interface.rst",
  "model": "model/fae_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fae_slice.func.sdc"]},
  "goal": {"figure": "bench_port_to_write_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
