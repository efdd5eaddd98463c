{
  "top": "fae_slice",
  "files": [
    "rtl/fae_slice*.v",
    "rtl/fae_bin_ram.v",
    "rtl/fae_epoch_ram.v",
    "rtl/fae_clock_gate.v"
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
      "tb/fae_slice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=back_to_back",
      "+test=stale",
      "+test=scan_full",
      "+test=scan_short",
      "+test=saturate",
      "+test=mgmt",
      "+test=wrap",
      "+test=reset",
      "+test=race",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fae_model_pkg.sv",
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
