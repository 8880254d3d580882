{
  "top": "tracker_top",
  "files": [
    "rtl/common/tracker_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sram_sp_512x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/antenna_pair/antenna_pair.sv",
    "rtl/antenna_pair/chip_lane.sv",
    "rtl/antenna_pair/code_window.sv",
    "rtl/antenna_pair/error_unit.sv",
    "rtl/antenna_pair/pass_control.sv",
    "rtl/antenna_pair/sample_buffer.sv",
    "rtl/antenna_pair/snapshot_buffer.sv",
    "rtl/antenna_pair/tap_scale.sv",
    "rtl/antenna_pair/tap_store.sv",
    "rtl/antenna_pair/tap_update.sv",
    "rtl/top/arm_delay.sv",
    "rtl/top/arm_pipeline.sv",
    "rtl/top/decision_port.sv",
    "rtl/top/decision_spreader.sv",
    "rtl/top/midamble_source.sv",
    "rtl/top/register_block.sv",
    "rtl/top/sample_router.sv",
    "rtl/top/seed_router.sv",
    "rtl/top/step_control.sv",
    "rtl/top/symbol_sequencer.sv",
    "rtl/top/tap_collector.sv",
    "rtl/top/tracker_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "reg_clk",
      "period_ns": 32.55,
      "target_ns": 32.55
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tracker_tb",
    "files": [
      "tb/register_port_checker.sv",
      "tb/stream_checker.sv",
      "tb/tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qpsk8",
      "+test=mixed",
      "+test=saturate",
      "+test=backpressure",
      "+test=seeds",
      "+test=two_slots",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "antenna_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tracker_top/setup.tcl",
    "sdc": [
      "constraints/tracker_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
