// AXI4-Lite slave, one transfer at a time, with the level handshake to the core domain.
module dcf_axi_slave (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        reset,
  input  logic        core_reset,

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REGISTER FILE
  output logic [15:0] address,
  output logic [31:0] write_data,
  output logic        write_enable,
  input  logic        axi_hit,
  input  logic        read_only,
  input  logic        core_hit,
  input  logic [31:0] read_data,

  // CORE HANDSHAKE
  output logic        request,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    DECIDE,
    CORE_HOLD,
    CORE_SETUP,
    CORE_WAIT,
    RESPONSE
  } slave_state_t;

  slave_state_t state;
  logic         write_ready;
  logic         read_ready;
  logic         write_valid;
  logic         read_valid;
  logic [1:0]   response;
  logic [31:0]  read_result;
  logic         strobe_full;
  logic         refused;
  logic         core_abort;      // core reset seen since the handshake
  logic         write_held;      // register write waiting one edge
  logic         commit;          // register write, two edges after the response
  logic         response_taken;

  // HANDSHAKE OUTPUTS
  // The raw reset forces READY and VALID low at once, ahead of the synchronizer.
  assign s_axi_awready = write_ready && s_axi_aresetn;
  assign s_axi_wready = write_ready && s_axi_aresetn;
  assign s_axi_arready = read_ready && s_axi_aresetn;
  assign s_axi_bvalid = write_valid && s_axi_aresetn;
  assign s_axi_rvalid = read_valid && s_axi_aresetn;
  assign s_axi_bresp = response;
  assign s_axi_rresp = response;
  assign s_axi_rdata = read_result;

  assign refused = request_write && (!strobe_full || read_only);
  assign response_taken = (write_valid && s_axi_bready) || (read_valid && s_axi_rready);
  assign write_enable = commit;

  // TRANSFER SEQUENCE
  // A register write and a core request both take effect at the third edge
  // after the handshake. If the raw reset fell while READY was high, the
  // synchronized reset acts at the second edge after the handshake, or at the
  // third when the first synchronizer stage went metastable and resolved high,
  // so it always cancels the transfer that the master never saw accepted.
  always_ff @(posedge s_axi_aclk) begin
    if (reset) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      response <= RESPONSE_OKAY;
      read_result <= '0;
      address <= '0;
      write_data <= '0;
      strobe_full <= 1'b0;
      request_write <= 1'b0;
      request <= 1'b0;
      core_abort <= 1'b0;
      write_held <= 1'b0;
      commit <= 1'b0;
    end else begin
      write_held <= 1'b0;
      commit <= write_held;

      case (state)
        IDLE: begin
          if (!core_reset && !acknowledge) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              write_ready <= 1'b1;
              address <= s_axi_awaddr;
              write_data <= s_axi_wdata;
              strobe_full <= s_axi_wstrb == 4'b1111;
              request_write <= 1'b1;
              state <= ACCEPT;
            end else if (s_axi_arvalid) begin
              read_ready <= 1'b1;
              address <= s_axi_araddr;
              request_write <= 1'b0;
              state <= ACCEPT;
            end
          end
        end

        ACCEPT: begin
          write_ready <= 1'b0;
          read_ready <= 1'b0;
          core_abort <= core_reset;
          state <= DECIDE;
        end

        DECIDE: begin
          core_abort <= core_abort || core_reset;

          if (!axi_hit && !core_hit) begin
            write_valid <= request_write;
            read_valid <= !request_write;
            response <= RESPONSE_DECERR;
            read_result <= '0;
            state <= RESPONSE;
          end else if (refused) begin
            write_valid <= 1'b1;
            response <= RESPONSE_SLVERR;
            state <= RESPONSE;
          end else if (core_hit) begin
            state <= CORE_HOLD;
          end else begin
            write_valid <= request_write;
            read_valid <= !request_write;
            response <= RESPONSE_OKAY;
            read_result <= request_write ? '0 : read_data;
            write_held <= request_write;
            state <= RESPONSE;
          end
        end

        CORE_HOLD: begin
          core_abort <= core_abort || core_reset;
          state <= CORE_SETUP;
        end

        CORE_SETUP: begin
          if (core_reset || core_abort) begin
            write_valid <= request_write;
            read_valid <= !request_write;
            response <= RESPONSE_SLVERR;
            read_result <= '0;
            state <= RESPONSE;
          end else begin
            request <= 1'b1;
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (core_reset) begin
            request <= 1'b0;
            write_valid <= request_write;
            read_valid <= !request_write;
            response <= RESPONSE_SLVERR;
            read_result <= '0;
            state <= RESPONSE;
          end else if (acknowledge) begin
            request <= 1'b0;
            write_valid <= request_write;
            read_valid <= !request_write;
            response <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            read_result <= request_write ? '0 : response_data;
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (response_taken) begin
            write_valid <= 1'b0;
            read_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
