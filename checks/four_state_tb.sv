// Four-state run of the top's netlist through both resets, watching its control outputs for unknown values.
`timescale 1ps / 1ps

module four_state_tb;

  localparam int HALF_PERIOD = 452;
  localparam int RESET_CYCLES = 16;
  localparam int VALID_CYCLES = 60;
  localparam int TIMEOUT_CYCLES = 64;
  localparam int MESSAGE_LIMIT = 20;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  adc_stage1 = '0;
  logic [31:0]  adc_stage2 = '0;
  logic [7:0]   dac_test;
  logic [127:0] dec_data;
  logic         dec_valid;
  logic         s_axi_aclk = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  recorder_dcf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_stage1    (adc_stage1),
    .adc_stage2    (adc_stage2),
    .dac_test      (dac_test),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The bus clock rises with every other rising edge of clk, in the same time step, so that neither
  // domain sees the other's registers change first.
  always #HALF_PERIOD clk = ~clk;

  initial begin
    #HALF_PERIOD;
    forever begin
      s_axi_aclk = ~s_axi_aclk;
      #(2 * HALF_PERIOD);
    end
  end

  // CONTROL OUTPUTS
  // Handshake and response outputs, dac_test and dec_valid must be known. dec_data must be zero while
  // dec_valid is low, and known after.
  int cycle = 0;
  int errors = 0;
  bit watching = 1'b0;
  int known_from = -1;

  logic [17:0] controls;

  assign controls = {dec_valid, dac_test, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                     s_axi_arready, s_axi_rvalid, s_axi_rresp};

  function automatic void error(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("four_state: FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (known_from < 0 && !$isunknown(controls)) begin
      known_from = cycle;
    end
    if (watching) begin
      if ($isunknown(controls)) begin
        error($sformatf("dec_valid %b dac_test %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                        dec_valid, dac_test, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                        s_axi_arready, s_axi_rvalid, s_axi_rresp));
      end
      if (dec_valid === 1'b0 && dec_data !== '0) begin
        error($sformatf("dec_data is %h while dec_valid is low", dec_data));
      end
      if (dec_valid === 1'b1 && $isunknown(dec_data)) begin
        error($sformatf("dec_data is %h while dec_valid is high", dec_data));
      end
    end
  end

  // AXI MASTER
  // Inputs change half a clk period after a rising bus clock edge and outputs are read half a clk period
  // before the next one.
  task automatic drive_point();
    do @(negedge clk); while (!s_axi_aclk);
  endtask

  task automatic sample_point();
    do @(negedge clk); while (s_axi_aclk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < TIMEOUT_CYCLES);
    drive_point();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      sample_point();
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    drive_point();
    s_axi_rready = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      error($sformatf("read of %h not answered", address));
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'b1111;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < TIMEOUT_CYCLES);
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      sample_point();
      waited++;
    end
    response = s_axi_bresp;
    drive_point();
    s_axi_bready = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      error($sformatf("write of %h not answered", address));
    end
  endtask

  // SEQUENCE
  // Both resets act together with the clocks running, and are released between clock edges.
  logic [31:0] data;
  logic [31:0] expected_id;
  logic [1:0]  response;
  logic [7:0]  first_test_bits;
  bit          test_bits_moved;
  int          released;
  int          valid_cycle;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    released = cycle;
    watching = 1'b1;
    $display("four_state: resets released at cycle %0d, control outputs known from cycle %0d", released, known_from);

    valid_cycle = -1;
    repeat (VALID_CYCLES) begin
      @(negedge clk);
      if (valid_cycle < 0 && dec_valid === 1'b1) begin
        valid_cycle = cycle;
      end
    end
    if (valid_cycle < 0) begin
      error($sformatf("dec_valid did not rise within %0d cycles of the core reset", VALID_CYCLES));
    end else begin
      $display("four_state: dec_valid rose %0d cycles after the release", valid_cycle - released);
    end

    // The ID's revision is 2 in releases 1.2 and 1.3; a later metal change passes its own.
    if (!$value$plusargs("id=%h", expected_id)) begin
      expected_id = 32'h44434602;
    end
    axi_read(16'h0000, data, response);
    if (response !== 2'b00 || data !== expected_id) begin
      error($sformatf("ID read %h with response %b", data, response));
    end
    axi_read(16'h0084, data, response);
    if (response !== 2'b00 || $isunknown(data)) begin
      error($sformatf("CAL_STATUS read %h with response %b", data, response));
    end

    // With prbs_enable set, dac_test carries the test sequence and must stay known.
    axi_write(16'h0004, 32'h0000_0001, response);
    if (response !== 2'b00) begin
      error($sformatf("CONFIG write answered with response %b", response));
    end
    @(negedge clk);
    first_test_bits = dac_test;
    test_bits_moved = 1'b0;
    repeat (40) begin
      @(negedge clk);
      if (dac_test !== first_test_bits) begin
        test_bits_moved = 1'b1;
      end
    end
    if (!test_bits_moved) begin
      error("dac_test did not change with prbs_enable set");
    end

    $display("four_state: control outputs watched over %0d cycles after the release", cycle - released);
    if (errors > 0) begin
      $display("four_state: FAIL (%0d errors)", errors);
      $finish;
    end
    $display("four_state: PASS");
    $finish;
  end

endmodule
