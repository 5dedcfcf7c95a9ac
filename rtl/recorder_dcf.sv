// Recorder-DCF top: feeder, calibration, coefficient writer, register access and the tile row.
module recorder_dcf
  import dcf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  adc_stage1,
  input  logic [31:0]  adc_stage2,
  output logic [7:0]   dac_test,
  output logic [127:0] dec_data,
  output logic         dec_valid,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic axi_reset;
  logic tile_reset_n;

  // FEEDER TO TILES
  logic [LANES-1:0][TAPS*CODE_WIDTH-1:0]  win_stage2;
  logic [LANES-1:0][LANES*CODE_WIDTH-1:0] win_stage1;
  logic                                   win_valid;
  logic                                   win_swap;

  // TILE LINKS
  logic [LANES-1:0][LINK_WIDTH-1:0]       ps1_in;
  logic [LANES-1:0][LINK_WIDTH-1:0]       ps2_in;
  logic [LANES-1:0][LINK_WIDTH-1:0]       ps1_out;
  logic [LANES-1:0][LINK_WIDTH-1:0]       ps2_out;
  logic [LANES-1:0][RETURN_WIDTH-1:0]     bs_in;
  logic [LANES-1:0][RETURN_WIDTH-1:0]     bs_out;
  logic [LANES-1:0][CHAIN_WIDTH-1:0]      cf_in;
  logic [LANES-1:0][CHAIN_WIDTH-1:0]      cf_out;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0]     res_data;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0]     out_data;
  logic [LANES-1:0]                       out_valid;

  // REGISTER FILE FIELDS
  logic                                   prbs_enable;
  logic [4:0]                             analog_delay;
  logic [14:0]                            prbs_seed;
  logic [10:0]                            capture_length;
  logic [8:0]                             lag_count;
  logic [4:0]                             mu_gain;
  logic [4:0]                             mu_pole;
  logic [15:0]                            nominal_gain;
  logic [13:0]                            pole_limit;
  logic [TAPS*COEF_WIDTH-1:0]             numerator;

  // AXI SLAVE TO REGISTER FILE
  logic [15:0]                            register_address;
  logic [31:0]                            register_write_data;
  logic                                   register_write;
  logic                                   axi_hit;
  logic                                   read_only;
  logic                                   core_hit;
  logic [31:0]                            register_read_data;

  // CORE HANDSHAKE
  logic                                   request;
  logic                                   request_write;
  logic                                   acknowledge;
  logic [31:0]                            response_data;
  logic                                   response_error;

  // CALIBRATION COMMANDS
  logic                                   start;
  logic                                   fit_write;
  logic [1:0]                             fit_select;
  logic [15:0]                            fit_data;
  logic [13:0]                            fit_pole;
  logic [15:0]                            fit_gain;
  logic [2:0]                             fit_delay;
  logic                                   busy;
  logic [2:0]                             phase;
  logic                                   pole_limited;
  logic                                   window_read;
  logic [15:0]                            window_address;
  logic                                   window_done;
  logic [31:0]                            window_data;

  // COEFFICIENT WORDS
  logic                                   coef_valid;
  logic [CHAIN_WIDTH-2:0]                 coef_word;
  logic                                   coef_ready;
  logic                                   calibration_swap;
  logic                                   software_valid;
  logic [CHAIN_WIDTH-2:0]                 software_word;
  logic                                   software_swap;
  logic                                   swap_pending;
  logic                                   swap_tag;
  logic [CHAIN_WIDTH-1:0]                 chain_word;

  // RESET SYNCHRONIZERS
  dcf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset       (core_reset)
  );

  dcf_reset_sync u_axi_reset_sync (
    .clk         (s_axi_aclk),
    .raw_reset_n (s_axi_aresetn),
    .reset       (axi_reset)
  );

  // FEEDER
  dcf_feeder u_feeder (
    .clk          (clk),
    .reset        (core_reset),
    .adc_stage1   (adc_stage1),
    .adc_stage2   (adc_stage2),
    .swap_tag     (swap_tag),
    .tile_reset_n (tile_reset_n),
    .win_stage2   (win_stage2),
    .win_stage1   (win_stage1),
    .win_valid    (win_valid),
    .win_swap     (win_swap)
  );

  // TILE ROW
  assign ps1_in = {ps1_out[LANES-2:0], LINK_WIDTH'(0)};
  assign ps2_in = {ps2_out[LANES-2:0], LINK_WIDTH'(0)};
  assign bs_in = {RETURN_WIDTH'(0), bs_out[LANES-1:1]};
  assign cf_in = {chain_word, cf_out[LANES-1:1]};

  for (genvar k = 0; k < LANES; k++) begin : g_tile
    dcf_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_reset_n),
      .position   (3'(k)),
      .win_stage2 (win_stage2[k]),
      .win_stage1 (win_stage1[k]),
      .win_valid  (win_valid),
      .win_swap   (win_swap),
      .res_data   (res_data[k]),
      .out_data   (out_data[k]),
      .out_valid  (out_valid[k]),
      .ps1_in     (ps1_in[k]),
      .ps2_in     (ps2_in[k]),
      .ps1_out    (ps1_out[k]),
      .ps2_out    (ps2_out[k]),
      .bs_in      (bs_in[k]),
      .bs_out     (bs_out[k]),
      .cf_in      (cf_in[k]),
      .cf_out     (cf_out[k]),
      .scan_in    (scan_in[4*k +: 4]),
      .scan_out   (scan_out[4*k +: 4]),
      .scan_en    (scan_en),
      .test_mode  (test_mode)
    );
  end

  assign dec_data = out_data;
  assign dec_valid = out_valid[0];

  // The flow stitches the top's own four chains.
  assign scan_out[35:32] = '0;

  // CALIBRATION ENGINE
  dcf_calibration u_calibration (
    .clk            (clk),
    .rst            (core_reset),
    .test_mode      (test_mode),
    .prbs_enable    (prbs_enable),
    .prbs_seed      (prbs_seed),
    .analog_delay   (analog_delay),
    .capture_length (capture_length),
    .lag_count      (lag_count),
    .mu_gain        (mu_gain),
    .mu_pole        (mu_pole),
    .pole_limit     (pole_limit),
    .nominal_gain   (nominal_gain),
    .numerator      (numerator),
    .res_data       (res_data),
    .dac_test       (dac_test),
    .start          (start),
    .fit_write      (fit_write),
    .fit_select     (fit_select),
    .fit_data       (fit_data),
    .fit_pole       (fit_pole),
    .fit_gain       (fit_gain),
    .fit_delay      (fit_delay),
    .busy           (busy),
    .phase          (phase),
    .pole_limited   (pole_limited),
    .window_read    (window_read),
    .window_address (window_address),
    .window_done    (window_done),
    .window_data    (window_data),
    .coef_valid     (coef_valid),
    .coef_word      (coef_word),
    .coef_ready     (coef_ready),
    .swap_request   (calibration_swap)
  );

  // COEFFICIENT WRITER
  dcf_coef_writer u_coef_writer (
    .clk              (clk),
    .reset            (core_reset),
    .software_valid   (software_valid),
    .software_word    (software_word),
    .software_swap    (software_swap),
    .coef_valid       (coef_valid),
    .coef_word        (coef_word),
    .coef_ready       (coef_ready),
    .calibration_swap (calibration_swap),
    .chain_word       (chain_word),
    .swap_tag         (swap_tag),
    .swap_pending     (swap_pending)
  );

  // CORE PORT
  dcf_core_port u_core_port (
    .clk             (clk),
    .reset           (core_reset),
    .request         (request),
    .request_address (register_address),
    .request_write   (request_write),
    .request_data    (register_write_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .start           (start),
    .fit_write       (fit_write),
    .fit_select      (fit_select),
    .fit_data        (fit_data),
    .fit_pole        (fit_pole),
    .fit_gain        (fit_gain),
    .fit_delay       (fit_delay),
    .busy            (busy),
    .phase           (phase),
    .pole_limited    (pole_limited),
    .window_read     (window_read),
    .window_address  (window_address),
    .window_done     (window_done),
    .window_data     (window_data),
    .software_valid  (software_valid),
    .software_word   (software_word),
    .software_swap   (software_swap),
    .swap_pending    (swap_pending),
    .chain_out       (cf_out[0])
  );

  // AXI SLAVE AND REGISTER FILE
  dcf_axi_slave u_axi_slave (
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .reset          (axi_reset),
    .core_reset     (core_reset),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .address        (register_address),
    .write_data     (register_write_data),
    .write_enable   (register_write),
    .axi_hit        (axi_hit),
    .read_only      (read_only),
    .core_hit       (core_hit),
    .read_data      (register_read_data),
    .request        (request),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  dcf_register_file u_register_file (
    .clk            (s_axi_aclk),
    .reset          (axi_reset),
    .address        (register_address),
    .write_enable   (register_write),
    .write_data     (register_write_data),
    .axi_hit        (axi_hit),
    .read_only      (read_only),
    .core_hit       (core_hit),
    .read_data      (register_read_data),
    .prbs_enable    (prbs_enable),
    .analog_delay   (analog_delay),
    .prbs_seed      (prbs_seed),
    .capture_length (capture_length),
    .lag_count      (lag_count),
    .mu_gain        (mu_gain),
    .mu_pole        (mu_pole),
    .nominal_gain   (nominal_gain),
    .pole_limit     (pole_limit),
    .numerator      (numerator)
  );

  // RESPONSE CHECK
  // The functional SDC waives the hold check of the core port's response into the AXI domain, so the
  // response must not change at the s_axi_aclk edge at which the slave takes it. That is the edge at
  // which the slave, waiting with acknowledge high and neither reset acting, drops request. Sampling on
  // clk limits the check to that edge, so a core reset that acts at the next clk edge, after the capture,
  // is allowed. The check starts with the first reset, since a gate-level run starts from random register
  // values.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_on)
    $past(request && acknowledge && !core_reset && !axi_reset) && !request
      |-> response_data == $past(response_data) && response_error == $past(response_error));

endmodule
