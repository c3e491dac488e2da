{
  "top": "isoe",
  "files": [
    "rtl/isoe_pkg.sv",
    "rtl/isoe.sv",
    "rtl/isoe_apb_regs.sv",
    "rtl/isoe_clock_gate.sv",
    "rtl/isoe_cmd_mgr.sv",
    "rtl/isoe_cpl.sv",
    "rtl/isoe_crc32c.sv",
    "rtl/isoe_dau.sv",
    "rtl/isoe_dau_arbiter.sv",
    "rtl/isoe_dau_group.sv",
    "rtl/isoe_dau_lane.sv",
    "rtl/isoe_dau_sg.sv",
    "rtl/isoe_reset_stage.sv",
    "rtl/isoe_reset_sync.sv",
    "rtl/isoe_rf128x64.sv",
    "rtl/isoe_rf64x64.sv",
    "rtl/isoe_rx_parser.sv",
    "rtl/isoe_rx_parser_data.sv",
    "rtl/isoe_rx_parser_fifo.sv",
    "rtl/isoe_rx_parser_port.sv",
    "rtl/isoe_rx_place.sv",
    "rtl/isoe_sp256x64.sv",
    "rtl/isoe_sync.sv",
    "rtl/isoe_tx_builder.sv",
    "rtl/isoe_tx_pdu_merge.sv",
    "rtl/isoe_tx_read_arbiter.sv",
    "rtl/isoe_tx_sched.sv",
    "rtl/isoe_tx_stream.sv",
    "rtl/isoe_tx_stream_align.sv",
    "rtl/isoe_tx_stream_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isoe_tb",
    "files": [
      "tb/isoe_model.sv",
      "tb/isoe_target.sv",
      "tb/isoe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read_sg",
      "+test=write_r2t",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=nop",
      "+test=back_to_back",
      "+test=cmdsn_window",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/isoe_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/isoe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_header_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Giga-bit Hardware Accelerator for the iSCSI Initiator"
    ]
  }
}
