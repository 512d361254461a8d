{
  "top": "corr_lane",
  "files": [
    "rtl/common/corr_config_pkg.sv",
    "rtl/common/corr_clock_gate.sv",
    "rtl/common/corr_clock_mux.sv",
    "rtl/common/corr_reset_sync.sv",
    "rtl/lane/corr_lane.sv",
    "rtl/lane/corr_lane_carrier.sv",
    "rtl/lane/corr_lane_cfg.sv",
    "rtl/lane/corr_lane_code.sv",
    "rtl/lane/corr_lane_control.sv",
    "rtl/lane/corr_lane_dump_bank.sv",
    "rtl/lane/corr_lane_dump_engine.sv",
    "rtl/lane/corr_lane_gold.sv",
    "rtl/lane/corr_lane_gold_shift.sv",
    "rtl/lane/corr_lane_inputs.sv",
    "rtl/lane/corr_lane_memcode.sv",
    "rtl/lane/corr_lane_nco_step.sv",
    "rtl/lane/corr_lane_read_mux.sv",
    "rtl/lane/corr_lane_select_register.sv",
    "rtl/lane/corr_lane_state.sv",
    "rtl/lane/corr_lane_subcarrier.sv",
    "rtl/lane/corr_lane_taps.sv",
    "rtl/lane/corr_lane_wheel.sv",
    "rtl/lane/corr_lane_wipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_h",
      "period_ns": 0.8146,
      "target_ns": 0.8146
    },
    {
      "port": "clk_l",
      "period_ns": 1.6292,
      "target_ns": 1.6292
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_lane_tb",
    "files": [
      "tb/corr_ref_lane_pkg.sv",
      "tb/corr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=e5_gold",
      "+test=e1_memory",
      "+test=rate_skip",
      "+test=cfg_collision",
      "+test=core_reset",
      "+test=dump_pressure",
      "+test=workload",
      "+test=clock_switch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/slot.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/corr_lane_func_h.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
