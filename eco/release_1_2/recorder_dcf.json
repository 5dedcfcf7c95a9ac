{
  "top": "recorder_dcf",
  "files": [
    "build/eco/src/rtl/dcf_pkg.sv",
    "build/eco/src/rtl/dcf_clock_gate.sv",
    "build/eco/src/rtl/dcf_delay_line.sv",
    "build/eco/src/rtl/dcf_window.sv",
    "build/eco/src/rtl/dcf_numerator.sv",
    "build/eco/src/rtl/dcf_stage1_path.sv",
    "build/eco/src/rtl/dcf_chain_hop.sv",
    "build/eco/src/rtl/dcf_block_update.sv",
    "build/eco/src/rtl/dcf_block_return.sv",
    "build/eco/src/rtl/dcf_combine.sv",
    "build/eco/src/rtl/dcf_output_stage.sv",
    "build/eco/src/rtl/dcf_coef_receiver.sv",
    "build/eco/src/rtl/dcf_tile.sv",
    "build/eco/src/rtl/dcf_reset_sync.sv",
    "build/eco/src/rtl/dcf_feeder.sv",
    "build/eco/src/rtl/dcf_coef_writer.sv",
    "build/eco/src/rtl/dcf_axi_slave.sv",
    "build/eco/src/rtl/dcf_register_file.sv",
    "build/eco/src/rtl/dcf_core_port.sv",
    "build/eco/src/rtl/dcf_prbs.sv",
    "build/eco/src/rtl/dcf_capture.sv",
    "build/eco/src/rtl/dcf_correlator.sv",
    "build/eco/src/rtl/dcf_fit.sv",
    "build/eco/src/rtl/dcf_calculator.sv",
    "build/eco/src/rtl/dcf_sram_residual.sv",
    "build/eco/src/rtl/dcf_sram_test_bits.sv",
    "build/eco/src/rtl/dcf_sram_correlation.sv",
    "build/eco/src/rtl/dcf_calibration.sv",
    "build/eco/src/rtl/recorder_dcf.sv"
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
      "build/eco/src/tb/dcf_tb_model.sv",
      "build/eco/src/tb/dcf_tb_axi.sv",
      "build/eco/src/tb/recorder_dcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/dcf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "dcf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/recorder_dcf_eco/config.mk",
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
