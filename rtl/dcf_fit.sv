// LMS fit of loop pole, stage-2 gain and excess delay from the correlation peak.
module dcf_fit (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [8:0]  lag_count,        // 2 to 256
  input  logic [4:0]  mu_gain,
  input  logic [4:0]  mu_pole,
  input  logic [13:0] pole_limit,
  input  logic        fit_write,
  input  logic [1:0]  fit_select,
  input  logic [15:0] fit_data,
  output logic        correlation_read,
  output logic [7:0]  correlation_address,
  input  logic [31:0] correlation_data,
  output logic [13:0] fit_pole,
  output logic [15:0] fit_gain,
  output logic [2:0]  fit_delay,
  output logic        pole_held,        // the ceiling held af below the clamp to 0 .. 16383
  output logic        done
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SCAN_WAIT,
    PEAK_WAIT,
    GAIN_SUM,
    GAIN_UPDATE,
    NEXT_WAIT,
    POLE_SUM,
    POLE_UPDATE
  } state_t;

  state_t             state;
  logic [2:0]         last_scan;
  logic [2:0]         scan_lag;
  logic [2:0]         read_pending;
  logic [2:0]         return_lag;
  logic               magnitude_valid;
  logic               magnitude_last;
  logic [2:0]         magnitude_lag;
  logic [30:0]        magnitude;
  logic               scan_done;
  logic [2:0]         peak_lag;
  logic [30:0]        peak_magnitude;
  logic signed [31:0] step;
  logic signed [32:0] sum;
  logic [13:0]        pole_clamped;

  // SEQUENCE
  // The scan reads c[0] to c[last], then c[peak] and c[peak+1] are read again for the two steps.
  assign correlation_read = state == SCAN || (state == SCAN_WAIT && scan_done) || state == GAIN_UPDATE;

  always_comb begin
    if (state == SCAN) correlation_address = {5'd0, scan_lag};
    else if (state == GAIN_UPDATE) correlation_address = {4'd0, {1'b0, peak_lag} + 4'd1};
    else correlation_address = {5'd0, peak_lag};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      last_scan <= '0;
      scan_lag <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            last_scan <= lag_count > 9'd8 ? 3'd7 : 3'(lag_count - 9'd2);
            scan_lag <= '0;
          end
        end

        SCAN: begin
          scan_lag <= scan_lag + 3'd1;
          if (scan_lag == last_scan) state <= SCAN_WAIT;
        end

        SCAN_WAIT: if (scan_done) state <= PEAK_WAIT;

        PEAK_WAIT: if (read_pending[2]) state <= GAIN_SUM;

        GAIN_SUM: state <= GAIN_UPDATE;

        GAIN_UPDATE: state <= NEXT_WAIT;

        NEXT_WAIT: if (read_pending[2]) state <= POLE_SUM;

        POLE_SUM: state <= POLE_UPDATE;

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) read_pending <= '0;
    else read_pending <= {read_pending[1:0], correlation_read};
  end

  // PEAK SEARCH
  // Reads return in lag order three cycles after they are issued. The strict compare keeps the smallest lag
  // on a tie.
  always_ff @(posedge clk) begin
    if (rst) begin
      return_lag <= '0;
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
      magnitude_lag <= '0;
      magnitude <= '0;
    end
    else begin
      magnitude_valid <= read_pending[2] && (state == SCAN || state == SCAN_WAIT);
      magnitude_last <= return_lag == last_scan;
      magnitude_lag <= return_lag;
      magnitude <= correlation_data[31] ? 31'(-correlation_data) : correlation_data[30:0];
      if (state == IDLE) return_lag <= '0;
      else if (read_pending[2]) return_lag <= return_lag + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_done <= 1'b0;
      peak_lag <= '0;
      peak_magnitude <= '0;
    end
    else begin
      scan_done <= magnitude_valid && magnitude_last;
      if (state == IDLE) begin
        peak_lag <= '0;
        peak_magnitude <= '0;
      end
      else if (magnitude_valid && magnitude > peak_magnitude) begin
        peak_lag <= magnitude_lag;
        peak_magnitude <= magnitude;
      end
    end
  end

  // STEPS
  // Gain and pole share one shifter and one adder, and each step is taken from the read as it returns.
  always_ff @(posedge clk) begin
    if (rst) step <= '0;
    else if (state == PEAK_WAIT && read_pending[2]) step <= signed'(correlation_data) >>> mu_gain;
    else if (state == NEXT_WAIT && read_pending[2]) step <= signed'(correlation_data) >>> mu_pole;
  end

  always_ff @(posedge clk) begin
    if (rst) sum <= '0;
    else if (state == GAIN_SUM) sum <= 33'(signed'(fit_gain)) + 33'(step);
    else if (state == POLE_SUM) sum <= 33'(signed'({1'b0, fit_pole})) + 33'(step);
  end

  // POLE CEILING
  // The clamp to 0 .. 16383 comes first, so the compare with the limit sees the whole sum.
  assign pole_clamped = sum[31:14] != '0 ? 14'h3FFF : sum[13:0];
  assign pole_held = state == POLE_UPDATE && !sum[32] && pole_clamped > pole_limit;

  // The calculator starts after the parameters have taken their new values.
  always_ff @(posedge clk) begin
    if (rst) done <= 1'b0;
    else done <= state == POLE_UPDATE;
  end

  // FIT PARAMETERS
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_pole <= 14'h3C00;
      fit_gain <= 16'h4000;
      fit_delay <= '0;
    end
    else if (state == GAIN_UPDATE) begin
      if (sum[32:15] == '0 || sum[32:15] == '1) fit_gain <= sum[15:0];
      else if (sum[32]) fit_gain <= 16'h8000;
      else fit_gain <= 16'h7FFF;
    end
    else if (state == POLE_UPDATE) begin
      if (sum[32]) fit_pole <= '0;
      else if (pole_clamped > pole_limit) fit_pole <= pole_limit;
      else fit_pole <= pole_clamped;
      fit_delay <= peak_lag;
    end
    else if (fit_write) begin
      case (fit_select)
        2'd0: fit_pole <= fit_data[13:0];
        2'd1: fit_gain <= fit_data;
        2'd2: fit_delay <= fit_data[2:0];
        default: ;
      endcase
    end
  end

endmodule
