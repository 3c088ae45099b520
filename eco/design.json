{
  "top": "solan_rpb",
  "files": [
    "build/eco/rtl/rpb_sync.sv",
    "build/eco/rtl/rpb_reset_sync.sv",
    "build/eco/rtl/rpb_clock_gate.sv",
    "build/eco/rtl/rpb_clock_mux.sv",
    "build/eco/rtl/rpb_clock_forward.sv",
    "build/eco/rtl/rpb_sram.sv",
    "build/eco/rtl/rpb_parity.sv",
    "build/eco/rtl/rpb_rx_port.sv",
    "build/eco/rtl/rpb_elastic_buffer.sv",
    "build/eco/rtl/rpb_lane_in.sv",
    "build/eco/rtl/rpb_scoreboard.sv",
    "build/eco/rtl/rpb_writer.sv",
    "build/eco/rtl/rpb_window.sv",
    "build/eco/rtl/rpb_reader.sv",
    "build/eco/rtl/rpb_lane_out.sv",
    "build/eco/rtl/solan_rpb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "solan_rpb_tb",
    "files": [
      "build/eco/tb/rpb_ref_model.sv",
      "build/eco/tb/rpb_core_model.sv",
      "build/eco/tb/rpb_clocks.sv",
      "build/eco/tb/rpb_tests.sv",
      "build/eco/tb/solan_rpb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=traffic",
      "+test=errors",
      "+test=config",
      "+test=reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=order",
      "+test=eb_wrap",
      "+test=workload",
      "+test=latency",
      "+test=deadlock",
      "+test=picture",
      "+test=startup"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/rpb_ref_model.sv",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/solan_rpb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
