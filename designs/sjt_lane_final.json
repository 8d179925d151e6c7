{
  "top": "sjt_lane",
  "files": [
    "rtl/sjt_pkg.sv",
    "rtl/sjt_ahb_slave.sv",
    "rtl/sjt_bank_arbiter.sv",
    "rtl/sjt_clock_gate.sv",
    "rtl/sjt_core_bridge.sv",
    "rtl/sjt_counters.sv",
    "rtl/sjt_credit_manager.sv",
    "rtl/sjt_egress.sv",
    "rtl/sjt_final_merge.sv",
    "rtl/sjt_flush_engine.sv",
    "rtl/sjt_gated_register.sv",
    "rtl/sjt_hash.sv",
    "rtl/sjt_ingress_fifo.sv",
    "rtl/sjt_ingress_router.sv",
    "rtl/sjt_join.sv",
    "rtl/sjt_join_control.sv",
    "rtl/sjt_join_fifo.sv",
    "rtl/sjt_join_filter.sv",
    "rtl/sjt_join_output.sv",
    "rtl/sjt_join_window.sv",
    "rtl/sjt_lane.sv",
    "rtl/sjt_lane_input.sv",
    "rtl/sjt_lane_output.sv",
    "rtl/sjt_merge_node.sv",
    "rtl/sjt_merge_tree.sv",
    "rtl/sjt_part_fifo.sv",
    "rtl/sjt_part_free_list.sv",
    "rtl/sjt_partition.sv",
    "rtl/sjt_regfile.sv",
    "rtl/sjt_reset_sync.sv",
    "rtl/sjt_run_buffer.sv",
    "rtl/sjt_run_head.sv",
    "rtl/sjt_run_heads.sv",
    "rtl/sjt_segment_table.sv",
    "rtl/sjt_skid_fifo.sv",
    "rtl/sjt_sram_rf128x64.sv",
    "rtl/sjt_sram_sp256x64.sv",
    "rtl/sjt_sync.sv",
    "rtl/sjt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "defines": [
    "SJT_JOIN_FILTER"
  ],
  "bench": {
    "top": "sjt_tile_tb",
    "files": [
      "tb/sjt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=merge_rate",
      "+test=partition_workload",
      "+test=partition_flush",
      "+test=join_skew",
      "+test=join_ends",
      "+test=egress_ins",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stream_ends",
      "+test=filter"
    ],
    "instance": "dut.u_lane0",
    "defines": [
      "SJT_JOIN_FILTER"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sjt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sjt_lane/final.mk",
    "sdc": [
      "flow/sjt_lane/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
