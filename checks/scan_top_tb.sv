// Scan shift run of the top's netlist with the tiles' netlists under it, through all 36 chains.
`timescale 1ps / 1ps

module scan_top_tb;

  logic        clk;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Both clock ports carry the shift clock, and every functional input is held at zero.
  recorder_dcf dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .adc_stage1    (32'd0),
    .adc_stage2    (32'd0),
    .dac_test      (),
    .dec_data      (),
    .dec_valid     (),
    .s_axi_aclk    (clk),
    .s_axi_aresetn (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS (36)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
