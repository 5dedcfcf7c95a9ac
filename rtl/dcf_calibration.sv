// Calibration engine with its test sequence, capture, correlator, fit, calculator and memories.
module dcf_calibration
  import dcf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,              // core reset, synchronous, active high
  input  logic                  test_mode,        // test enable of any clock gate inside
  // REGISTER FILE (AXI domain, same clock family, read directly)
  input  logic                  prbs_enable,
  input  logic [14:0]           prbs_seed,
  input  logic [4:0]            analog_delay,
  input  logic [10:0]           capture_length,   // CAPTURE_LENGTH as written; clamped inside
  input  logic [8:0]            lag_count,        // LAG_COUNT as written; clamped inside
  input  logic [4:0]            mu_gain,
  input  logic [4:0]            mu_pole,
  input  logic [13:0]           pole_limit,
  input  logic [15:0]           nominal_gain,
  input  logic [16*TAPS-1:0]    numerator,        // bnom[i] in bits 16i+15..16i
  // RESIDUAL STREAM
  input  logic [127:0]          res_data,         // the eight tiles' res_data ports, lane k in bits 16k+15..16k
  // TEST SEQUENCE
  output logic [7:0]            dac_test,         // from a register, drives the dac_test port directly
  // COMMANDS FROM THE CORE-SIDE ACCESS PORT
  input  logic                  start,            // one-cycle pulse, sent only when !busy and swap pending is clear
  input  logic                  fit_write,        // one-cycle pulse, sent only when !busy
  input  logic [1:0]            fit_select,       // 0 FIT_POLE, 1 FIT_GAIN, 2 FIT_DELAY
  input  logic [15:0]           fit_data,
  output logic [13:0]           fit_pole,         // af
  output logic [15:0]           fit_gain,         // gf
  output logic [2:0]            fit_delay,        // df
  output logic                  busy,
  output logic [2:0]            phase,            // CAL_STATUS.phase
  output logic                  pole_limited,     // CAL_STATUS.pole_limited
  input  logic                  window_read,      // one-cycle pulse, sent only when !busy
  input  logic [15:0]           window_address,   // byte address in 0x2000..0x7FFF, bits 1..0 zero
  output logic                  window_done,      // one-cycle pulse, at most 8 cycles after window_read
  output logic [31:0]           window_data,      // valid with window_done
  // COEFFICIENT WORDS TO THE WRITER
  output logic                  coef_valid,
  output logic [24:0]           coef_word,        // {broadcast, tile[2:0], index[4:0], data[15:0]}
  input  logic                  coef_ready,       // a word is taken in a cycle with coef_valid and coef_ready
  output logic                  swap_request      // one-cycle pulse after the last word was taken; busy clears with it
);

  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_CAPTURE = 3'd1,
    PHASE_CORRELATION = 3'd2,
    PHASE_FIT = 3'd3,
    PHASE_CALCULATION = 3'd4,
    PHASE_WRITE = 3'd5,
    PHASE_SWAP = 3'd6
  } phase_t;

  phase_t        state;
  logic          round_start;
  logic [10:0]   block_count;
  logic [8:0]    lag_limit;
  logic [10:0]   round_blocks;
  logic [8:0]    round_lags;
  logic [4:0]    round_mu_gain;
  logic [4:0]    round_mu_pole;
  logic [13:0]   round_pole_limit;
  logic [3:0]    correlation_phase;   // state is PHASE_CORRELATION, one copy for each slice of the residual selector
  logic [7:0]    window_bank;         // window_region[1:0], one copy for each slice of the residual selector

  // UNIT OUTPUTS
  logic          capture_residual_write;
  logic [9:0]    capture_residual_address;
  logic          capture_test_write;
  logic [7:0]    capture_test_address;
  logic [31:0]   capture_test_data;
  logic          capture_done;
  logic          correlator_residual_read;
  logic [9:0]    correlator_residual_address;
  logic [1:0]    correlator_residual_select;
  logic          correlator_test_read;
  logic [7:0]    correlator_test_address;
  logic          correlator_write;
  logic [7:0]    correlator_address;
  logic [63:0]   correlator_data;
  logic          correlator_done;
  logic          fit_read;
  logic [7:0]    fit_address;
  logic          fit_done;
  logic          fit_pole_held;
  logic          calculated;
  logic          calculator_done;

  // MEMORY PORTS
  logic [3:0]    residual_enable;
  logic          residual_write;
  logic [7:0]    residual_address;
  logic [511:0]  residual_read_data;
  logic [127:0]  residual_block;
  logic          test_enable;
  logic          test_write;
  logic [7:0]    test_address;
  logic [31:0]   test_read_data;
  logic          correlation_enable;
  logic          correlation_write;
  logic [7:0]    correlation_address;
  logic [63:0]   correlation_read_data;

  // WINDOW
  logic          window_test;
  logic          window_correlation;
  logic          window_residual;
  logic [2:0]    window_pending;
  logic [2:0]    window_region;     // address bits 14..12
  logic [1:0]    window_slice;      // address bits 3..2

  // SETTINGS
  always_comb begin
    if (capture_length == '0) block_count = 11'd1;
    else if (capture_length > 11'd1024) block_count = 11'd1024;
    else block_count = capture_length;
    if (lag_count < 9'd2) lag_limit = 9'd2;
    else if (lag_count > 9'd256) lag_limit = 9'd256;
    else lag_limit = lag_count;
  end

  // ROUND SEQUENCE
  // The round keeps its own copies of the capture length, lag count, step sizes and pole ceiling, and the capture takes the
  // analog delay at the start edge.
  assign round_start = start && state == PHASE_IDLE;
  assign phase = state;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PHASE_IDLE;
      busy <= 1'b0;
      swap_request <= 1'b0;
      round_blocks <= '0;
      round_lags <= '0;
      round_mu_gain <= '0;
      round_mu_pole <= '0;
      round_pole_limit <= '0;
    end
    else begin
      swap_request <= 1'b0;
      case (state)
        PHASE_IDLE: begin
          if (start) begin
            state <= PHASE_CAPTURE;
            busy <= 1'b1;
            round_blocks <= block_count;
            round_lags <= lag_limit;
            round_mu_gain <= mu_gain;
            round_mu_pole <= mu_pole;
            round_pole_limit <= pole_limit;
          end
        end

        PHASE_CAPTURE: if (capture_done) state <= PHASE_CORRELATION;

        PHASE_CORRELATION: if (correlator_done) state <= PHASE_FIT;

        PHASE_FIT: if (fit_done) state <= PHASE_CALCULATION;

        PHASE_CALCULATION: if (calculated) state <= PHASE_WRITE;

        PHASE_WRITE: begin
          if (calculator_done) begin
            state <= PHASE_SWAP;
            busy <= 1'b0;
            swap_request <= 1'b1;
          end
        end

        default: state <= PHASE_IDLE;
      endcase
    end
  end

  // Sticky until the next round starts
  always_ff @(posedge clk) begin
    if (rst) pole_limited <= 1'b0;
    else if (round_start) pole_limited <= 1'b0;
    else if (fit_pole_held) pole_limited <= 1'b1;
  end

  // UNITS
  dcf_prbs u_prbs (
    .clk       (clk),
    .rst       (rst),
    .enable    (prbs_enable),
    .seed      (prbs_seed),
    .test_bits (dac_test)
  );

  dcf_capture u_capture (
    .clk              (clk),
    .rst              (rst),
    .start            (round_start),
    .block_count      (round_blocks),
    .analog_delay     (analog_delay),
    .test_bits        (dac_test),
    .residual_write   (capture_residual_write),
    .residual_address (capture_residual_address),
    .test_write       (capture_test_write),
    .test_address     (capture_test_address),
    .test_data        (capture_test_data),
    .done             (capture_done)
  );

  dcf_correlator u_correlator (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .start               (capture_done),
    .block_count         (round_blocks),
    .lag_count           (round_lags),
    .residual_read       (correlator_residual_read),
    .residual_address    (correlator_residual_address),
    .residual_select     (correlator_residual_select),
    .residual_data       (residual_block),
    .test_read           (correlator_test_read),
    .test_address        (correlator_test_address),
    .test_data           (test_read_data),
    .correlation_write   (correlator_write),
    .correlation_address (correlator_address),
    .correlation_data    (correlator_data),
    .done                (correlator_done)
  );

  dcf_fit u_fit (
    .clk                 (clk),
    .rst                 (rst),
    .start               (correlator_done),
    .lag_count           (round_lags),
    .mu_gain             (round_mu_gain),
    .mu_pole             (round_mu_pole),
    .pole_limit          (round_pole_limit),
    .fit_write           (fit_write),
    .fit_select          (fit_select),
    .fit_data            (fit_data),
    .correlation_read    (fit_read),
    .correlation_address (fit_address),
    .correlation_data    (correlation_read_data[31:0]),
    .fit_pole            (fit_pole),
    .fit_gain            (fit_gain),
    .fit_delay           (fit_delay),
    .pole_held           (fit_pole_held),
    .done                (fit_done)
  );

  dcf_calculator u_calculator (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .start        (fit_done),
    .fit_pole     (fit_pole),
    .fit_gain     (fit_gain),
    .fit_delay    (fit_delay),
    .nominal_gain (nominal_gain),
    .numerator    (numerator),
    .calculated   (calculated),
    .coef_valid   (coef_valid),
    .coef_word    (coef_word),
    .coef_ready   (coef_ready),
    .done         (calculator_done)
  );

  // MEMORY OWNERSHIP
  // Capture, correlator and fit own the memories in their phases, and window reads use them at any other time.
  assign window_test = window_read && window_address[14:12] == 3'b010;
  assign window_correlation = window_read && window_address[14:12] == 3'b011;
  assign window_residual = window_read && window_address[14];

  always_comb begin
    residual_enable = '0;
    residual_write = 1'b0;
    residual_address = window_address[11:4];
    test_enable = window_test;
    test_write = 1'b0;
    test_address = window_address[9:2];
    correlation_enable = window_correlation;
    correlation_write = 1'b0;
    correlation_address = window_address[10:3];
    for (int m = 0; m < 4; m++) begin
      residual_enable[m] = window_residual && window_address[13:12] == 2'(m);
    end

    case (state)
      PHASE_CAPTURE: begin
        for (int m = 0; m < 4; m++) begin
          residual_enable[m] = capture_residual_write && capture_residual_address[9:8] == 2'(m);
        end
        residual_write = 1'b1;
        residual_address = capture_residual_address[7:0];
        test_enable = capture_test_write;
        test_write = 1'b1;
        test_address = capture_test_address;
        correlation_enable = 1'b0;
      end

      PHASE_CORRELATION: begin
        for (int m = 0; m < 4; m++) begin
          residual_enable[m] = correlator_residual_read && correlator_residual_address[9:8] == 2'(m);
        end
        residual_address = correlator_residual_address[7:0];
        test_enable = correlator_test_read;
        test_address = correlator_test_address;
        correlation_enable = correlator_write;
        correlation_write = 1'b1;
        correlation_address = correlator_address;
      end

      PHASE_FIT: begin
        residual_enable = '0;
        test_enable = 1'b0;
        correlation_enable = fit_read;
        correlation_address = fit_address;
      end

      default: ;
    endcase
  end

  // MEMORIES
  dcf_sram_residual u_residual_0 (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .enable       (residual_enable[0]),
    .write_enable (residual_write),
    .address      (residual_address),
    .write_data   (res_data),
    .read_data    (residual_read_data[127:0])
  );

  dcf_sram_residual u_residual_1 (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .enable       (residual_enable[1]),
    .write_enable (residual_write),
    .address      (residual_address),
    .write_data   (res_data),
    .read_data    (residual_read_data[255:128])
  );

  dcf_sram_residual u_residual_2 (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .enable       (residual_enable[2]),
    .write_enable (residual_write),
    .address      (residual_address),
    .write_data   (res_data),
    .read_data    (residual_read_data[383:256])
  );

  dcf_sram_residual u_residual_3 (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .enable       (residual_enable[3]),
    .write_enable (residual_write),
    .address      (residual_address),
    .write_data   (res_data),
    .read_data    (residual_read_data[511:384])
  );

  dcf_sram_test_bits u_test_bits (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .enable       (test_enable),
    .write_enable (test_write),
    .address      (test_address),
    .write_data   (capture_test_data),
    .read_data    (test_read_data)
  );

  dcf_sram_correlation u_correlation (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .enable       (correlation_enable),
    .write_enable (correlation_write),
    .address      (correlation_address),
    .write_data   (correlator_data),
    .read_data    (correlation_read_data)
  );

  // RESIDUAL READ DATA
  // Correlator and window reads share one selector, since they never overlap. Taken from the state
  // register, the selector's phase bit drove all 128 multiplexers through one long buffered net, the
  // top's worst setup path. Each 32-bit slice now has its own copy of the phase, and the keep attribute
  // stops synthesis from merging the copies again.
  for (genvar s = 0; s < 4; s++) begin : g_residual_slice
    logic [1:0] slice_select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        correlation_phase[s] <= 1'b0;
      end
      else if (state == PHASE_CAPTURE && capture_done) begin
        correlation_phase[s] <= 1'b1;
      end
      else if (state == PHASE_CORRELATION && correlator_done) begin
        correlation_phase[s] <= 1'b0;
      end
    end

    // The window's bank select drove the same 128 multiplexers from one register, the worst setup path
    // once the phase had its copies, so each slice takes it from a copy of its own too.
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        window_bank[2*s +: 2] <= '0;
      end
      else if (window_read) begin
        window_bank[2*s +: 2] <= window_address[13:12];
      end
    end

    assign slice_select = correlation_phase[s] ? correlator_residual_select : window_bank[2*s +: 2];
    assign residual_block[32*s +: 32] = residual_read_data[128*slice_select + 32*s +: 32];
  end

  // Each copy follows its register. The check starts with the first reset, since a gate-level run starts
  // from random register values.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    correlation_phase == {4{state == PHASE_CORRELATION}} && window_bank == {4{window_region[1:0]}});

  // WINDOW READS
  // One read is in flight at a time, so its region and slice are kept from the request.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= '0;
      window_region <= '0;
      window_slice <= '0;
    end
    else begin
      window_pending <= {window_pending[1:0], window_read};
      if (window_read) begin
        window_region <= window_address[14:12];
        window_slice <= window_address[3:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_done <= 1'b0;
      window_data <= '0;
    end
    else begin
      window_done <= window_pending[2];
      if (window_pending[2]) begin
        if (window_region[2]) window_data <= residual_block[32*window_slice +: 32];
        else if (window_region[0] && window_slice[0]) window_data <= correlation_read_data[63:32];
        else if (window_region[0]) window_data <= correlation_read_data[31:0];
        else window_data <= test_read_data;
      end
    end
  end

endmodule
