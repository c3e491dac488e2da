{
  "top": "isoe",
  "files": [
    "rtl/isoe_pkg.sv",
    "rtl/isoe_sync.sv",
    "rtl/isoe_reset_sync.sv",
    "rtl/isoe_clock_gate.sv",
    "rtl/isoe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "isoe_tb",
    "files": ["tb/isoe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/isoe_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/synth/config.mk", "sdc": ["constraints/isoe_func.sdc"]},
  "goal": {"figure": "bench_tx_header_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of a Gigabit Hardware Accelerator for the iSCSI Initiator"]}
}
