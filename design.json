{
  "top": "vpa_top",
  "files": [
    "rtl/vpa_pkg.sv",
    "rtl/vpa_clock_gate.sv",
    "rtl/vpa_alu.sv",
    "rtl/vpa_regfile.sv",
    "rtl/vpa_mac.sv",
    "rtl/vpa_writeback.sv",
    "rtl/vpa_pe.sv",
    "rtl/vpa_tile.sv",
    "rtl/vpa_act_feed.sv",
    "rtl/vpa_apb_bridge.sv",
    "rtl/vpa_bank_port.sv",
    "rtl/vpa_compute_reset.sv",
    "rtl/vpa_config.sv",
    "rtl/vpa_delay.sv",
    "rtl/vpa_drain_engine.sv",
    "rtl/vpa_halo_feeder.sv",
    "rtl/vpa_kernel_pipe.sv",
    "rtl/vpa_kernel_unit.sv",
    "rtl/vpa_load_engine.sv",
    "rtl/vpa_op_input.sv",
    "rtl/vpa_pixel_input.sv",
    "rtl/vpa_register.sv",
    "rtl/vpa_reservation.sv",
    "rtl/vpa_reset_sync.sv",
    "rtl/vpa_result_output.sv",
    "rtl/vpa_sequencer.sv",
    "rtl/vpa_sram.sv",
    "rtl/vpa_sync.sv",
    "rtl/vpa_top.sv",
    "rtl/vpa_weight_feed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "vpa_tb",
    "files": [
      "model/vpa_model_pkg.sv",
      "tb/vpa_tb_if.sv",
      "tb/vpa_tb_pkg.sv",
      "tb/vpa_tests_pkg.sv",
      "tb/vpa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=kernels +seed=1",
      "+test=kernels +seed=2",
      "+test=ordering",
      "+test=resets",
      "+test=config",
      "+test=writeback",
      "+test=cnn",
      "+test=backpressure",
      "+test=apb",
      "+test=harris",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "vpa_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vpa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conv3x3_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}