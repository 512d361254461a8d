{
  "top": "corr_top",
  "files": [
    "rtl/common/corr_config_pkg.sv",
    "rtl/common/corr_clock_gate.sv",
    "rtl/common/corr_clock_mux.sv",
    "rtl/common/corr_prefix_adder.sv",
    "rtl/common/corr_reset_sync.sv",
    "rtl/common/corr_sram_256x128.sv",
    "rtl/common/corr_sram_256x256.sv",
    "rtl/common/corr_sram_256x64.sv",
    "rtl/common/corr_sync.sv",
    "rtl/common/corr_test_clock_mux.sv",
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
    "rtl/lane/corr_lane_wipe.sv",
    "rtl/top/corr_collector_pkg.sv",
    "rtl/top/corr_top.sv",
    "rtl/top/corr_ahb_bridge.sv",
    "rtl/top/corr_aiding_rotator.sv",
    "rtl/top/corr_cfg_bridge.sv",
    "rtl/top/corr_code_streamer.sv",
    "rtl/top/corr_collector.sv",
    "rtl/top/corr_collector_channels.sv",
    "rtl/top/corr_collector_readout.sv",
    "rtl/top/corr_collector_registers.sv",
    "rtl/top/corr_data_hold.sv",
    "rtl/top/corr_event_source.sv",
    "rtl/top/corr_first_set.sv",
    "rtl/top/corr_global_registers.sv",
    "rtl/top/corr_lane_stage.sv",
    "rtl/top/corr_mode_control.sv",
    "rtl/top/corr_register_map.sv",
    "rtl/top/corr_result_stream.sv",
    "rtl/top/corr_router.sv",
    "rtl/top/corr_sample_fifo.sv",
    "rtl/top/corr_secondary_sync.sv",
    "rtl/top/corr_secondary_sync_engine.sv",
    "rtl/top/corr_sine_table.sv",
    "rtl/top/corr_viterbi.sv",
    "rtl/top/corr_viterbi_best.sv",
    "rtl/top/corr_viterbi_butterfly.sv",
    "rtl/top/corr_viterbi_engine.sv",
    "rtl/top/corr_viterbi_pending.sv",
    "rtl/top/corr_viterbi_quantiser.sv",
    "rtl/top/corr_viterbi_traceback.sv"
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
    },
    {
      "port": "smp_clk",
      "period_ns": 9.7752,
      "target_ns": 9.7752
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_top_tb",
    "files": [
      "tb/corr_ref_lane_pkg.sv",
      "tb/corr_ref_top_pkg.sv",
      "tb/corr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_reference_script.hex",
      "tests/cases/top_reference_results.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +turns=600 +aligned",
      "+test=resets +bus_grid",
      "+test=review +turns=1950 +aligned"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "corr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/corr_top_func_h.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ]
}
