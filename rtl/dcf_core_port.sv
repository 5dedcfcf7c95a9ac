// Core side of the register access: decodes and performs core-domain requests.
module dcf_core_port
  import dcf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // HANDSHAKE WITH THE AXI SLAVE
  input  logic                   request,
  input  logic [15:0]            request_address,
  input  logic                   request_write,
  input  logic [31:0]            request_data,
  output logic                   acknowledge,
  output logic [31:0]            response_data,
  output logic                   response_error,

  // CALIBRATION ENGINE
  output logic                   start,
  output logic                   fit_write,
  output logic [1:0]             fit_select,
  output logic [15:0]            fit_data,
  input  logic [13:0]            fit_pole,
  input  logic [15:0]            fit_gain,
  input  logic [2:0]             fit_delay,
  input  logic                   busy,
  input  logic [2:0]             phase,
  input  logic                   pole_limited,
  output logic                   window_read,
  output logic [15:0]            window_address,
  input  logic                   window_done,
  input  logic [31:0]            window_data,

  // COEFFICIENT WRITER
  output logic                   software_valid,
  output logic [CHAIN_WIDTH-2:0] software_word,
  output logic                   software_swap,
  input  logic                   swap_pending,

  // CHAIN RETURN FROM TILE 0
  input  logic [CHAIN_WIDTH-1:0] chain_out
);

  localparam logic [2:0] REGISTER_COMMAND = 3'd0;   // 0x80
  localparam logic [2:0] REGISTER_STATUS = 3'd1;
  localparam logic [2:0] REGISTER_FIT_POLE = 3'd2;
  localparam logic [2:0] REGISTER_FIT_GAIN = 3'd3;
  localparam logic [2:0] REGISTER_FIT_DELAY = 3'd4;
  localparam logic [2:0] REGISTER_COEF_WRITE = 3'd5;
  localparam logic [2:0] REGISTER_SWAP_REQUEST = 3'd6;
  localparam logic [2:0] REGISTER_CHAIN_RETURN = 3'd7;   // 0x9C

  typedef enum logic [1:0] {
    IDLE,
    WINDOW,
    ANSWER
  } port_state_t;

  port_state_t               state;
  logic [CHAIN_WIDTH-1:0]    chain_return;
  logic                      window_access;
  logic [2:0]                register_index;
  logic                      refused;
  logic [31:0]               register_data;
  logic                      command_write;
  logic                      control_blocked;
  logic [CHAIN_WIDTH-2:0]    command_data;
  logic                      software_swap_waiting;   // the pending swap is software's
  logic                      calibration_owner;

  assign window_access = request_address[15:13] != 3'b000;
  assign register_index = request_address[4:2];
  assign command_write = request_write && !window_access;
  assign control_blocked = busy || swap_pending;
  assign calibration_owner = busy || (swap_pending && !software_swap_waiting);
  assign software_word = command_data;
  assign fit_data = command_data[15:0];

  // REFUSALS
  always_comb begin
    refused = 1'b0;

    if (window_access) begin
      refused = request_write || busy;
    end else if (request_write) begin
      case (register_index)
        REGISTER_COMMAND: refused = control_blocked;
        REGISTER_STATUS: refused = 1'b1;
        REGISTER_FIT_POLE: refused = busy;
        REGISTER_FIT_GAIN: refused = busy;
        REGISTER_FIT_DELAY: refused = busy;
        REGISTER_COEF_WRITE: refused = control_blocked;
        REGISTER_SWAP_REQUEST: refused = control_blocked;
        default: refused = 1'b1;
      endcase
    end
  end

  // READ DATA
  always_comb begin
    register_data = '0;

    case (register_index)
      REGISTER_STATUS: register_data = {25'd0, phase, pole_limited, calibration_owner, swap_pending, busy};
      REGISTER_FIT_POLE: register_data = {18'd0, fit_pole};
      REGISTER_FIT_GAIN: register_data = {16'd0, fit_gain};
      REGISTER_FIT_DELAY: register_data = {29'd0, fit_delay};
      REGISTER_CHAIN_RETURN: register_data = {{(32-CHAIN_WIDTH){1'b0}}, chain_return};
      default: register_data = '0;
    endcase
  end

  // ACCESS SEQUENCE
  // The command data follow the request while idle and hold with each pulse,
  // which keeps the decode out of their enables.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
      start <= 1'b0;
      fit_write <= 1'b0;
      fit_select <= '0;
      window_read <= 1'b0;
      window_address <= '0;
      software_valid <= 1'b0;
      command_data <= '0;
      software_swap <= 1'b0;
    end else begin
      start <= 1'b0;
      fit_write <= 1'b0;
      window_read <= 1'b0;
      software_valid <= 1'b0;
      software_swap <= 1'b0;

      case (state)
        IDLE: begin
          fit_select <= 2'(register_index - REGISTER_FIT_POLE);
          command_data <= request_data[CHAIN_WIDTH-2:0];
          window_address <= {request_address[15:2], 2'b00};

          if (request) begin
            if (refused) begin
              acknowledge <= 1'b1;
              response_error <= 1'b1;
              response_data <= '0;
              state <= ANSWER;
            end else if (window_access) begin
              window_read <= 1'b1;
              state <= WINDOW;
            end else begin
              acknowledge <= 1'b1;
              response_error <= 1'b0;
              response_data <= request_write ? '0 : register_data;
              state <= ANSWER;
            end

            if (command_write && !refused) begin
              start <= register_index == REGISTER_COMMAND && request_data[0];
              software_swap <= register_index == REGISTER_SWAP_REQUEST && request_data[0];
              software_valid <= register_index == REGISTER_COEF_WRITE;
              fit_write <= register_index == REGISTER_FIT_POLE
                        || register_index == REGISTER_FIT_GAIN
                        || register_index == REGISTER_FIT_DELAY;
            end
          end
        end

        WINDOW: begin
          if (window_done) begin
            acknowledge <= 1'b1;
            response_error <= 1'b0;
            response_data <= window_data;
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The request fields are used only at an edge that finds request high in IDLE, and the AXI slave
  // must not change them at that edge. The functional SDC waives their hold check into this domain,
  // because a capture that races a change is never used.
  // The check starts with the first reset, since a gate-level run starts from random register values.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !checks_on)
    state == IDLE && request |=> $stable(request_address) && $stable(request_data) && $stable(request_write));

  // SWAP OWNER
  // Software's swap is marked from its request until pending clears. Any other
  // pending swap is the round's, which sets pending in the cycle busy falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      software_swap_waiting <= 1'b0;
    end else if (software_swap) begin
      software_swap_waiting <= 1'b1;
    end else if (!swap_pending) begin
      software_swap_waiting <= 1'b0;
    end
  end

  // CHAIN RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_return <= '0;
    end else if (chain_out[CHAIN_WIDTH-1]) begin
      chain_return <= chain_out;
    end
  end

endmodule
