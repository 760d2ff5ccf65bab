{
  "top": "invalidation_agent",
  "files": [
    "rtl/ia_pkg.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/command_intake.sv",
    "rtl/command_retirement.sv",
    "rtl/completion_fifo.sv",
    "rtl/completion_matcher.sv",
    "rtl/frame_counter.sv",
    "rtl/function_queues.sv",
    "rtl/itag_allocator.sv",
    "rtl/matcher_lane.sv",
    "rtl/message_builder.sv",
    "rtl/presence_directory.sv",
    "rtl/range_splitter.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/splitter_round_robin.sv",
    "rtl/sram_command_state.sv",
    "rtl/sram_cursor.sv",
    "rtl/sram_directory.sv",
    "rtl/sram_itag.sv",
    "rtl/sram_payload.sv",
    "rtl/sync_cell.sv",
    "rtl/timeout_scan.sv",
    "rtl/invalidation_agent.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "invalidation_agent_tb",
    "files": [
      "model/ia_reference.sv",
      "tb/invalidation_agent_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ranges",
      "+test=filter",
      "+test=backpressure",
      "+test=errors",
      "+test=timeouts",
      "+test=resets",
      "+test=bist",
      "+test=bist +fault_macro=g_itag_ram[2]",
      "+test=stress +seed=3",
      "+test=stress +seed=11",
      "+test=races"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ia_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_message",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
