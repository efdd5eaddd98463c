{
  "top": "fae_slice",
  "files": [
    "build/3bin/tree/rtl/fae_slice*.v",
    "build/3bin/tree/rtl/fae_bin_ram.v",
    "build/3bin/tree/rtl/fae_epoch_ram.v",
    "build/3bin/tree/rtl/fae_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fae_slice_tb",
    "files": [
      "build/3bin/tree/tb/fae_slice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency,back_to_back",
      "+test=scan_full",
      "+test=stale,scan_short,mgmt",
      "+test=saturate,wrap",
      "+test=reset,race",
      "+test=random",
      "+test=random +seed=2",
      "+test=dormant_idle",
      "+test=dormant_starve",
      "+test=dormant_stall",
      "+test=walk_hazard",
      "+test=walk_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/3bin/tree/model/fae_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fae_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_to_write_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
