// Scan shift run of the tile's netlist alone, through its four chains.
`timescale 1ps / 1ps

module scan_tile_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Every functional input is held at zero. In shift mode the flops take SI and every clock gate is open.
  dcf_tile dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .position   (3'd0),
    .win_stage2 (48'd0),
    .win_stage1 (32'd0),
    .win_valid  (1'b0),
    .win_swap   (1'b0),
    .res_data   (),
    .out_data   (),
    .out_valid  (),
    .ps1_in     (21'd0),
    .ps2_in     (21'd0),
    .ps1_out    (),
    .ps2_out    (),
    .bs_in      (40'd0),
    .bs_out     (),
    .cf_in      (26'd0),
    .cf_out     (),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );

  scan_shift_check #(
    .CHAINS (4)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
