// AXI-domain register file with the address decode of the whole map.
module dcf_register_file
  import dcf_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [15:0]             address,
  input  logic                    write_enable,
  input  logic [31:0]             write_data,
  output logic                    axi_hit,
  output logic                    read_only,
  output logic                    core_hit,
  output logic [31:0]             read_data,

  // FIELDS
  output logic                    prbs_enable,
  output logic [4:0]              analog_delay,
  output logic [14:0]             prbs_seed,
  output logic [10:0]             capture_length,
  output logic [8:0]              lag_count,
  output logic [4:0]              mu_gain,
  output logic [4:0]              mu_pole,
  output logic [15:0]             nominal_gain,
  output logic [13:0]             pole_limit,
  output logic [TAPS*COEF_WIDTH-1:0] numerator
);

  // ID is 0x4443_46 and the revision, which comes from tie cells that a metal change can rewire.
  localparam logic [23:0] IDENTIFICATION = 24'h4443_46;
  localparam logic [7:0] REVISION = 8'h02;

  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CONFIG = 14'h0001;
  localparam logic [13:0] WORD_PRBS_SEED = 14'h0002;
  localparam logic [13:0] WORD_CAPTURE_LENGTH = 14'h0003;
  localparam logic [13:0] WORD_LAG_COUNT = 14'h0004;
  localparam logic [13:0] WORD_STEP = 14'h0005;
  localparam logic [13:0] WORD_NOMINAL_GAIN = 14'h0006;
  localparam logic [13:0] WORD_POLE_LIMIT = 14'h0009;

  logic [13:0]             word;
  logic                    numerator_hit;
  logic [3:0]              numerator_index;
  logic [TAPS-1:0][COEF_WIDTH-1:0] numerator_value;
  logic [7:0]              revision;

  // REVISION
  dcf_revision #(.REVISION(REVISION)) u_revision (.revision(revision));

  // DECODE
  assign word = address[15:2];
  assign numerator_index = word[3:0];
  assign numerator_hit = word[13:4] == 10'h001 && {1'b0, numerator_index} < 5'(TAPS);
  assign read_only = word == WORD_ID;
  assign axi_hit = word <= WORD_NOMINAL_GAIN || word == WORD_POLE_LIMIT || numerator_hit;

  // Core-domain registers at 0x80 to 0x9C and the three SRAM windows
  assign core_hit = word[13:3] == 11'h004
                 || address[15:10] == 6'b001000
                 || address[15:11] == 5'b00110
                 || address[15:14] == 2'b01;

  // READ MULTIPLEXER
  always_comb begin
    read_data = '0;

    if (numerator_hit) begin
      read_data[15:0] = numerator_value[numerator_index];
    end else begin
      case (word)
        WORD_ID: read_data = {IDENTIFICATION, revision};
        WORD_CONFIG: read_data = {19'd0, analog_delay, 7'd0, prbs_enable};
        WORD_PRBS_SEED: read_data = {17'd0, prbs_seed};
        WORD_CAPTURE_LENGTH: read_data = {21'd0, capture_length};
        WORD_LAG_COUNT: read_data = {23'd0, lag_count};
        WORD_STEP: read_data = {19'd0, mu_pole, 3'd0, mu_gain};
        WORD_NOMINAL_GAIN: read_data = {16'd0, nominal_gain};
        WORD_POLE_LIMIT: read_data = {18'd0, pole_limit};
        default: read_data = '0;
      endcase
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      prbs_enable <= 1'b0;
      analog_delay <= '0;
      prbs_seed <= 15'h7FFF;
      capture_length <= 11'd1024;
      lag_count <= 9'd256;
      mu_gain <= 5'd8;
      mu_pole <= 5'd8;
      nominal_gain <= 16'h4000;
      pole_limit <= 14'h3FFF;
    end else if (write_enable) begin
      case (word)
        WORD_CONFIG: begin
          prbs_enable <= write_data[0];
          analog_delay <= write_data[12:8];
        end
        WORD_PRBS_SEED: prbs_seed <= write_data[14:0];
        WORD_CAPTURE_LENGTH: capture_length <= write_data[10:0];
        WORD_LAG_COUNT: lag_count <= write_data[8:0];
        WORD_STEP: begin
          mu_gain <= write_data[4:0];
          mu_pole <= write_data[12:8];
        end
        WORD_NOMINAL_GAIN: nominal_gain <= write_data[15:0];
        WORD_POLE_LIMIT: pole_limit <= write_data[13:0];
        default: ;
      endcase
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_numerator
    always_ff @(posedge clk) begin
      if (reset) begin
        numerator_value[i] <= '0;
      end else if (write_enable && numerator_hit && numerator_index == 4'(i)) begin
        numerator_value[i] <= write_data[15:0];
      end
    end
  end

  assign numerator = numerator_value;

endmodule
