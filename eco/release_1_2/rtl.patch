diff -ruN a/rtl/dcf_calibration.sv b/rtl/dcf_calibration.sv
--- a/rtl/dcf_calibration.sv	2026-12-22 15:00:31.059763511 +0000
+++ b/rtl/dcf_calibration.sv	2026-12-22 15:00:39.800055668 +0000
@@ -13,6 +13,7 @@
   input  logic [8:0]            lag_count,        // LAG_COUNT as written; clamped inside
   input  logic [4:0]            mu_gain,
   input  logic [4:0]            mu_pole,
+  input  logic [13:0]           pole_limit,
   input  logic [15:0]           nominal_gain,
   input  logic [16*TAPS-1:0]    numerator,        // bnom[i] in bits 16i+15..16i
   // RESIDUAL STREAM
@@ -29,6 +30,7 @@
   output logic [2:0]            fit_delay,        // df
   output logic                  busy,
   output logic [2:0]            phase,            // CAL_STATUS.phase
+  output logic                  pole_limited,     // CAL_STATUS.pole_limited
   input  logic                  window_read,      // one-cycle pulse, sent only when !busy
   input  logic [15:0]           window_address,   // byte address in 0x2000..0x7FFF, bits 1..0 zero
   output logic                  window_done,      // one-cycle pulse, at most 8 cycles after window_read
@@ -58,6 +60,7 @@
   logic [8:0]    round_lags;
   logic [4:0]    round_mu_gain;
   logic [4:0]    round_mu_pole;
+  logic [13:0]   round_pole_limit;
   logic [3:0]    correlation_phase;   // state is PHASE_CORRELATION, one copy for each slice of the residual selector
   logic [7:0]    window_bank;         // window_region[1:0], one copy for each slice of the residual selector
 
@@ -80,6 +83,7 @@
   logic          fit_read;
   logic [7:0]    fit_address;
   logic          fit_done;
+  logic          fit_pole_held;
   logic          calculated;
   logic          calculator_done;
 
@@ -117,7 +121,7 @@
   end
 
   // ROUND SEQUENCE
-  // The round keeps its own copies of the capture length, lag count and step sizes, and the capture takes the
+  // The round keeps its own copies of the capture length, lag count, step sizes and pole ceiling, and the capture takes the
   // analog delay at the start edge.
   assign round_start = start && state == PHASE_IDLE;
   assign phase = state;
@@ -131,6 +135,7 @@
       round_lags <= '0;
       round_mu_gain <= '0;
       round_mu_pole <= '0;
+      round_pole_limit <= '0;
     end
     else begin
       swap_request <= 1'b0;
@@ -143,6 +148,7 @@
             round_lags <= lag_limit;
             round_mu_gain <= mu_gain;
             round_mu_pole <= mu_pole;
+            round_pole_limit <= pole_limit;
           end
         end
 
@@ -167,6 +173,13 @@
     end
   end
 
+  // Sticky until the next round starts
+  always_ff @(posedge clk) begin
+    if (rst) pole_limited <= 1'b0;
+    else if (round_start) pole_limited <= 1'b0;
+    else if (fit_pole_held) pole_limited <= 1'b1;
+  end
+
   // UNITS
   dcf_prbs u_prbs (
     .clk       (clk),
@@ -218,6 +231,7 @@
     .lag_count           (round_lags),
     .mu_gain             (round_mu_gain),
     .mu_pole             (round_mu_pole),
+    .pole_limit          (round_pole_limit),
     .fit_write           (fit_write),
     .fit_select          (fit_select),
     .fit_data            (fit_data),
@@ -227,6 +241,7 @@
     .fit_pole            (fit_pole),
     .fit_gain            (fit_gain),
     .fit_delay           (fit_delay),
+    .pole_held           (fit_pole_held),
     .done                (fit_done)
   );
 
diff -ruN a/rtl/dcf_core_port.sv b/rtl/dcf_core_port.sv
--- a/rtl/dcf_core_port.sv	2026-12-22 15:00:31.060067901 +0000
+++ b/rtl/dcf_core_port.sv	2026-12-22 15:00:39.800531559 +0000
@@ -24,6 +24,7 @@
   input  logic [2:0]             fit_delay,
   input  logic                   busy,
   input  logic [2:0]             phase,
+  input  logic                   pole_limited,
   output logic                   window_read,
   output logic [15:0]            window_address,
   input  logic                   window_done,
@@ -99,7 +100,7 @@
     register_data = '0;
 
     case (register_index)
-      REGISTER_STATUS: register_data = {25'd0, phase, 1'b0, calibration_owner, swap_pending, busy};
+      REGISTER_STATUS: register_data = {25'd0, phase, pole_limited, calibration_owner, swap_pending, busy};
       REGISTER_FIT_POLE: register_data = {18'd0, fit_pole};
       REGISTER_FIT_GAIN: register_data = {16'd0, fit_gain};
       REGISTER_FIT_DELAY: register_data = {29'd0, fit_delay};
diff -ruN a/rtl/dcf_fit.sv b/rtl/dcf_fit.sv
--- a/rtl/dcf_fit.sv	2026-12-22 15:00:31.060336504 +0000
+++ b/rtl/dcf_fit.sv	2026-12-22 15:00:31.199070405 +0000
@@ -6,6 +6,7 @@
   input  logic [8:0]  lag_count,        // 2 to 256
   input  logic [4:0]  mu_gain,
   input  logic [4:0]  mu_pole,
+  input  logic [13:0] pole_limit,
   input  logic        fit_write,
   input  logic [1:0]  fit_select,
   input  logic [15:0] fit_data,
@@ -15,6 +16,7 @@
   output logic [13:0] fit_pole,
   output logic [15:0] fit_gain,
   output logic [2:0]  fit_delay,
+  output logic        pole_held,        // the ceiling held af below the clamp to 0 .. 16383
   output logic        done
 );
 
@@ -44,6 +46,7 @@
   logic [30:0]        peak_magnitude;
   logic signed [31:0] step;
   logic signed [32:0] sum;
+  logic [13:0]        pole_clamped;
 
   // SEQUENCE
   // The scan reads c[0] to c[last], then c[peak] and c[peak+1] are read again for the two steps.
@@ -152,6 +155,11 @@
     else if (state == POLE_SUM) sum <= 33'(signed'({1'b0, fit_pole})) + 33'(step);
   end
 
+  // POLE CEILING
+  // The clamp to 0 .. 16383 comes first, so the compare with the limit sees the whole sum.
+  assign pole_clamped = sum[31:14] != '0 ? 14'h3FFF : sum[13:0];
+  assign pole_held = state == POLE_UPDATE && !sum[32] && pole_clamped > pole_limit;
+
   // The calculator starts after the parameters have taken their new values.
   always_ff @(posedge clk) begin
     if (rst) done <= 1'b0;
@@ -172,8 +180,8 @@
     end
     else if (state == POLE_UPDATE) begin
       if (sum[32]) fit_pole <= '0;
-      else if (sum[31:14] != '0) fit_pole <= 14'h3FFF;
-      else fit_pole <= sum[13:0];
+      else if (pole_clamped > pole_limit) fit_pole <= pole_limit;
+      else fit_pole <= pole_clamped;
       fit_delay <= peak_lag;
     end
     else if (fit_write) begin
diff -ruN a/rtl/dcf_register_file.sv b/rtl/dcf_register_file.sv
--- a/rtl/dcf_register_file.sv	2026-12-22 15:00:31.060718970 +0000
+++ b/rtl/dcf_register_file.sv	2026-12-22 15:00:31.198908001 +0000
@@ -21,10 +21,11 @@
   output logic [4:0]              mu_gain,
   output logic [4:0]              mu_pole,
   output logic [15:0]             nominal_gain,
+  output logic [13:0]             pole_limit,
   output logic [TAPS*COEF_WIDTH-1:0] numerator
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4443_4601;
+  localparam logic [31:0] IDENTIFICATION = 32'h4443_4602;
 
   localparam logic [13:0] WORD_ID = 14'h0000;
   localparam logic [13:0] WORD_CONFIG = 14'h0001;
@@ -33,6 +34,7 @@
   localparam logic [13:0] WORD_LAG_COUNT = 14'h0004;
   localparam logic [13:0] WORD_STEP = 14'h0005;
   localparam logic [13:0] WORD_NOMINAL_GAIN = 14'h0006;
+  localparam logic [13:0] WORD_POLE_LIMIT = 14'h0009;
 
   logic [13:0]             word;
   logic                    numerator_hit;
@@ -44,7 +46,7 @@
   assign numerator_index = word[3:0];
   assign numerator_hit = word[13:4] == 10'h001 && {1'b0, numerator_index} < 5'(TAPS);
   assign read_only = word == WORD_ID;
-  assign axi_hit = word <= WORD_NOMINAL_GAIN || numerator_hit;
+  assign axi_hit = word <= WORD_NOMINAL_GAIN || word == WORD_POLE_LIMIT || numerator_hit;
 
   // Core-domain registers at 0x80 to 0x9C and the three SRAM windows
   assign core_hit = word[13:3] == 11'h004
@@ -67,6 +69,7 @@
         WORD_LAG_COUNT: read_data = {23'd0, lag_count};
         WORD_STEP: read_data = {19'd0, mu_pole, 3'd0, mu_gain};
         WORD_NOMINAL_GAIN: read_data = {16'd0, nominal_gain};
+        WORD_POLE_LIMIT: read_data = {18'd0, pole_limit};
         default: read_data = '0;
       endcase
     end
@@ -83,6 +86,7 @@
       mu_gain <= 5'd8;
       mu_pole <= 5'd8;
       nominal_gain <= 16'h4000;
+      pole_limit <= 14'h3FFF;
     end else if (write_enable) begin
       case (word)
         WORD_CONFIG: begin
@@ -97,6 +101,7 @@
           mu_pole <= write_data[12:8];
         end
         WORD_NOMINAL_GAIN: nominal_gain <= write_data[15:0];
+        WORD_POLE_LIMIT: pole_limit <= write_data[13:0];
         default: ;
       endcase
     end
diff -ruN a/rtl/recorder_dcf.sv b/rtl/recorder_dcf.sv
--- a/rtl/recorder_dcf.sv	2026-12-22 15:00:31.061189020 +0000
+++ b/rtl/recorder_dcf.sv	2026-12-22 15:00:44.984569805 +0000
@@ -67,6 +67,7 @@
   logic [4:0]                             mu_gain;
   logic [4:0]                             mu_pole;
   logic [15:0]                            nominal_gain;
+  logic [13:0]                            pole_limit;
   logic [TAPS*COEF_WIDTH-1:0]             numerator;
 
   // AXI SLAVE TO REGISTER FILE
@@ -95,6 +96,7 @@
   logic [2:0]                             fit_delay;
   logic                                   busy;
   logic [2:0]                             phase;
+  logic                                   pole_limited;
   logic                                   window_read;
   logic [15:0]                            window_address;
   logic                                   window_done;
@@ -190,6 +192,7 @@
     .lag_count      (lag_count),
     .mu_gain        (mu_gain),
     .mu_pole        (mu_pole),
+    .pole_limit     (pole_limit),
     .nominal_gain   (nominal_gain),
     .numerator      (numerator),
     .res_data       (res_data),
@@ -203,6 +206,7 @@
     .fit_delay      (fit_delay),
     .busy           (busy),
     .phase          (phase),
+    .pole_limited   (pole_limited),
     .window_read    (window_read),
     .window_address (window_address),
     .window_done    (window_done),
@@ -249,6 +253,7 @@
     .fit_delay       (fit_delay),
     .busy            (busy),
     .phase           (phase),
+    .pole_limited    (pole_limited),
     .window_read     (window_read),
     .window_address  (window_address),
     .window_done     (window_done),
@@ -315,6 +320,7 @@
     .mu_gain        (mu_gain),
     .mu_pole        (mu_pole),
     .nominal_gain   (nominal_gain),
+    .pole_limit     (pole_limit),
     .numerator      (numerator)
   );
 
