{
  "top": "dcu",
  "files": [
    "rtl/dcu_sync.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_gray_counter.sv",
    "rtl/dcu_tag_ram.sv",
    "rtl/dcu_data_ram.sv",
    "rtl/dcu_ecc_encode.sv",
    "rtl/dcu_ecc_decode.sv",
    "rtl/dcu_apb_registers.sv",
    "rtl/dcu_arbiter.sv",
    "rtl/dcu_bist.sv",
    "rtl/dcu_bist_capture.sv",
    "rtl/dcu_bounds.sv",
    "rtl/dcu_command_channel.sv",
    "rtl/dcu_config.sv",
    "rtl/dcu_config_sender.sv",
    "rtl/dcu_core.sv",
    "rtl/dcu_data_array.sv",
    "rtl/dcu_event_counters.sv",
    "rtl/dcu_fault_fifo.sv",
    "rtl/dcu_fault_log.sv",
    "rtl/dcu_l2_port.sv",
    "rtl/dcu_line_state.sv",
    "rtl/dcu_miss_queue.sv",
    "rtl/dcu_pipeline.sv",
    "rtl/dcu_replay_queue.sv",
    "rtl/dcu_request_port.sv",
    "rtl/dcu_reset_bridge.sv",
    "rtl/dcu_sequencer.sv",
    "rtl/dcu_tag_array.sv",
    "rtl/dcu_walker.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dcu_tb",
    "files": [
      "tb/dcu_tb_pkg.sv",
      "tb/dcu_reference.sv",
      "tb/dcu_l2_model.sv",
      "tb/dcu_core_driver.sv",
      "tb/dcu_apb_master.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=random +seed=1",
      "+test=tagrules",
      "+test=hazards",
      "+test=misses",
      "+test=snoops",
      "+test=resets",
      "+test=retire",
      "+test=ecc",
      "+test=bistfault +stuck0=u_tag_array.g_way_1.u_ram.u_macro:37:5:1 +stuck1=u_tag_array.g_way_1.u_ram.u_macro:101:58:1 +stuck2=u_tag_array.g_way_3.u_ram.u_macro:70:63:0 +stuck3=u_data_array.g_bank_5.u_ram.u_macro:177:100:1 +stuck4=u_data_array.g_bank_5.u_ram.u_macro:41:3:0",
      "+test=throughput",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dcu_reference.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dcu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High-Performance and Energy-Efficient Virtually Tagged Stack Cache Architecture for Multi-Core Environments"
    ]
  }
}
