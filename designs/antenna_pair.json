{
  "top": "antenna_pair",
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
    "rtl/antenna_pair/tap_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pair_tb",
    "files": [
      "tb/pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=stream",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=users8",
      "+test=saturate",
      "+test=restart",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/antenna_pair/setup.tcl",
    "sdc": [
      "constraints/antenna_pair/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
