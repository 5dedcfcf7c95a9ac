{
  "top": "recorder_dcf",
  "files": [
    "rtl/dcf_pkg.sv",
    "rtl/dcf_clock_gate.sv",
    "rtl/dcf_delay_line.sv",
    "rtl/dcf_window.sv",
    "rtl/dcf_numerator.sv",
    "rtl/dcf_stage1_path.sv",
    "rtl/dcf_chain_hop.sv",
    "rtl/dcf_block_update.sv",
    "rtl/dcf_block_return.sv",
    "rtl/dcf_combine.sv",
    "rtl/dcf_output_stage.sv",
    "rtl/dcf_coef_receiver.sv",
    "rtl/dcf_tile.sv",
    "rtl/dcf_reset_sync.sv",
    "rtl/dcf_feeder.sv",
    "rtl/dcf_coef_writer.sv",
    "rtl/dcf_axi_slave.sv",
    "rtl/dcf_revision.sv",
    "rtl/dcf_register_file.sv",
    "rtl/dcf_core_port.sv",
    "rtl/dcf_prbs.sv",
    "rtl/dcf_capture.sv",
    "rtl/dcf_correlator.sv",
    "rtl/dcf_fit.sv",
    "rtl/dcf_calculator.sv",
    "rtl/dcf_sram_residual.sv",
    "rtl/dcf_sram_test_bits.sv",
    "rtl/dcf_sram_correlation.sv",
    "rtl/dcf_calibration.sv",
    "rtl/recorder_dcf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.808448,
      "target_ns": 1.808448
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "recorder_dcf_tb",
    "files": [
      "tb/dcf_tb_model.sv",
      "tb/dcf_tb_axi.sv",
      "tb/recorder_dcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=extremes",
      "+test=swap_core_reset",
      "+test=swap_axi_reset",
      "+test=swap_sequence",
      "+test=core_reset_traffic",
      "+test=axi_reset_traffic",
      "+test=calibration",
      "+test=registers",
      "+test=decay",
      "+test=axi_reset_hidden"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "dcf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/recorder_dcf/config.mk",
    "sdc": [
      "constraints/recorder_dcf_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
