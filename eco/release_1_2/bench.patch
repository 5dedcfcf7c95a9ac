diff -ruN a/tb/dcf_tb_model.sv b/tb/dcf_tb_model.sv
--- a/tb/dcf_tb_model.sv	2026-12-22 15:06:30.138318536 +0000
+++ b/tb/dcf_tb_model.sv	2026-12-22 15:09:12.170942847 +0000
@@ -201,7 +201,8 @@
   endfunction
 
   function automatic void fit(input longint correlation[], input int lag_count, input int mu_gain,
-                              input int mu_pole, inout int pole, inout int gain, output int delay);
+                              input int mu_pole, input int limit, inout int pole, inout int gain,
+                              output int delay, output bit limited);
     /* verilator no_inline_task */
     int delay_max;
     longint peak;
@@ -222,6 +223,10 @@
     pole_sum = longint'(pole) + (correlation[delay + 1] >>> mu_pole);
     if (pole_sum < 0) pole_sum = 0;
     if (pole_sum > 16383) pole_sum = 16383;
+
+    // The ceiling takes the whole sum, and flags only a pole that the full-range clamp would have kept.
+    limited = pole_sum > limit;
+    if (limited) pole_sum = limit;
     pole = int'(pole_sum);
   endfunction
 
diff -ruN a/tb/recorder_dcf_tb.sv b/tb/recorder_dcf_tb.sv
--- a/tb/recorder_dcf_tb.sv	2026-12-22 15:06:30.138681466 +0000
+++ b/tb/recorder_dcf_tb.sv	2026-12-22 15:20:39.142683144 +0000
@@ -26,6 +26,7 @@
   localparam logic [15:0] ADDRESS_LAGS = 16'h0010;
   localparam logic [15:0] ADDRESS_STEP = 16'h0014;
   localparam logic [15:0] ADDRESS_NOMINAL = 16'h0018;
+  localparam logic [15:0] ADDRESS_POLE_LIMIT = 16'h0024;
   localparam logic [15:0] ADDRESS_NUMERATOR = 16'h0040;
   localparam logic [15:0] ADDRESS_COMMAND = 16'h0080;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0084;
@@ -39,7 +40,10 @@
   localparam logic [15:0] ADDRESS_CORRELATION = 16'h3000;
   localparam logic [15:0] ADDRESS_RESIDUAL = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_4601;
+  localparam logic [31:0] ID_VALUE = 32'h4443_4602;
+  localparam int POLE_LIMIT_RESET = 16383;
+  localparam string POLE_TABLE = "build/eco/src/tests/cases/pole_limit.table";
+  localparam int MAX_POLE_ROWS = 1024;
 
   // CLOCKS AND RESETS
 
@@ -556,6 +560,7 @@
         ADDRESS_LAGS: return 32'h0000_01FF;
         ADDRESS_STEP: return 32'h0000_1F1F;
         ADDRESS_NOMINAL: return 32'h0000_FFFF;
+        ADDRESS_POLE_LIMIT: return 32'h0000_3FFF;
         ADDRESS_STATUS: return 32'h0000_0077;
         ADDRESS_POLE: return 32'h0000_3FFF;
         ADDRESS_GAIN: return 32'h0000_FFFF;
@@ -573,6 +578,7 @@
         ADDRESS_LAGS: return 32'd256;
         ADDRESS_STEP: return 32'h0000_0808;
         ADDRESS_NOMINAL: return 32'h0000_4000;
+        ADDRESS_POLE_LIMIT: return 32'h0000_3FFF;
         ADDRESS_POLE: return 32'h0000_3C00;
         ADDRESS_GAIN: return 32'h0000_4000;
         default: return 32'h0;
@@ -685,7 +691,7 @@
     endtask
 
     // Loops that wait use a flag rather than break, which Verilator mishandles in a class task.
-    task automatic wait_idle(input string what, input int limit_edges);
+    task automatic wait_idle(input string what, input int limit_edges, input logic [31:0] defined = 32'h0000_0077);
       logic [31:0] status;
       int start;
       int last_phase;
@@ -695,7 +701,7 @@
       done = 0;
       while (!done) begin
         read_status(status);
-        if ((status & ~32'h0000_0077) != '0)
+        if ((status & ~defined) != '0)
           fail($sformatf("%s: CAL_STATUS %h has undefined bits set", what, status));
         if (status[0]) begin
           if (status[6:4] < 1 || status[6:4] > 6) fail($sformatf("%s: phase %0d while busy", what, status[6:4]));
@@ -1386,8 +1392,8 @@
       gain = 16'h4000;
       write_register(ADDRESS_CAPTURE, 128);
       write_register(ADDRESS_LAGS, 4);
-      check_round("round with an AXI reset in capture", ROUND_RESET_CAPTURE, 128, 4, 0, 8, 8, 16'h4000, numerator,
-                  pole, gain);
+      check_round("round with an AXI reset in capture", ROUND_RESET_CAPTURE, 128, 4, 0, 8, 8, POLE_LIMIT_RESET,
+                  16'h4000, numerator, pole, gain);
       fall[3] = round_reset_edge;
       write_access(ADDRESS_CONFIG, 32'h0000_0001, 4'hF, OKAY, "prbs enable", result);
       enable[5] = result.accept_edge;
@@ -1405,8 +1411,8 @@
         numerator[i] = 16'h0800 + 16'h0100 * i;
         write_register(ADDRESS_NUMERATOR + 16'(4 * i), numerator[i]);
       end
-      check_round("round with an AXI reset in calculation", ROUND_RESET_CALCULATION, 16, 4, 0, 8, 8, 16'h3900,
-                  numerator, pole, gain);
+      check_round("round with an AXI reset in calculation", ROUND_RESET_CALCULATION, 16, 4, 0, 8, 8,
+                  POLE_LIMIT_RESET, 16'h3900, numerator, pole, gain);
       fall[4] = round_reset_edge;
 
       read_axi_registers("AXI registers after AXI reset");
@@ -1685,15 +1691,21 @@
 
     // Runs one round and checks the windows, the fit and the calculated set against the bench model.
     // Residual blocks are read in full for short captures and at the memory boundaries otherwise.
-    typedef enum {ROUND_PLAIN, ROUND_WRITES, ROUND_RESET_CAPTURE, ROUND_RESET_CALCULATION, ROUND_OWNERSHIP} round_t;
+    typedef enum {ROUND_PLAIN, ROUND_WRITES, ROUND_RESET_CAPTURE, ROUND_RESET_CALCULATION, ROUND_OWNERSHIP,
+                  ROUND_LIMIT_WRITES, ROUND_LIMIT_AXI_RESET} round_t;
 
     int          round_reset_edge = -1;
     int          ownership_swap = -1;
     axi_result_t owner_refused [2];
+    logic [31:0] round_start_status;     // first CAL_STATUS read after the command
+    bit          round_limited;          // the model's pole_limited for the last round
+    int          round_step;             // and its c[peak+1] >> mu_pole
+    logic [31:0] limit_busy_value;       // POLE_LIMIT writes of ROUND_LIMIT_WRITES
+    logic [31:0] limit_pending_value;
 
     task automatic check_round(input string what, input round_t kind, input int blocks, input int lags,
-                               input int delay, input int mu_gain, input int mu_pole, input int nominal,
-                               input int numerator[16], inout int pole, inout int gain);
+                               input int delay, input int mu_gain, input int mu_pole, input int limit,
+                               input int nominal, input int numerator[16], inout int pole, inout int gain);
       tile_sets_t new_sets;
       logic [25:0] words [$];
       logic [31:0] value;
@@ -1712,6 +1724,8 @@
       int sightings;
       int fit_delay;
       int seen_bytes;
+      int first_poll;
+      bit limited;
 
       parameters = '{ADDRESS_CONFIG, ADDRESS_CAPTURE, ADDRESS_LAGS, ADDRESS_STEP};
 
@@ -1724,6 +1738,8 @@
       read_access(ADDRESS_TEST_BITS, SLVERR, "test-bit window while busy", result);
       read_value(ADDRESS_STATUS, value);
       if (!value[0]) fail($sformatf("%s: round ended before the busy window read was checked", what));
+      round_start_status = value;
+      first_poll = poll_status.size();
 
       // the round keeps its own copies of the parameters
       if (kind == ROUND_WRITES) begin
@@ -1734,6 +1750,23 @@
         write_register(ADDRESS_STEP, 32'h0000_0101);
       end
 
+      // POLE_LIMIT written before the fit and again while the round's swap is pending
+      if (kind == ROUND_LIMIT_WRITES) begin
+        write_pole_limit(limit_busy_value, "POLE_LIMIT while busy");
+        read_value(ADDRESS_STATUS, value);
+        if (!value[0] || value[6:4] > 2)
+          fail($sformatf("%s: POLE_LIMIT written with CAL_STATUS %h, not before the fit", what, value));
+        read_pole_limit("POLE_LIMIT written while busy");
+        value = 32'h1;
+        while (value[0]) read_status(value);
+        write_pole_limit(limit_pending_value, "POLE_LIMIT while pending");
+        read_status(value);
+        if (value[1:0] != 2'b10)
+          fail($sformatf("%s: CAL_STATUS %h after the POLE_LIMIT write, so it did not meet the pending swap", what,
+                         value));
+        read_pole_limit("POLE_LIMIT written while pending");
+      end
+
       // From the calculator's words until the round's swap has left the tiles, software is refused.
       if (kind == ROUND_OWNERSHIP) begin
         value = 32'h1;
@@ -1747,14 +1780,14 @@
       end
 
       // an AXI reset in the capture or the calculation leaves the round running on its copies
-      if (kind == ROUND_RESET_CAPTURE) wait_until(command_edge + 60);
+      if (kind == ROUND_RESET_CAPTURE || kind == ROUND_LIMIT_AXI_RESET) wait_until(command_edge + 60);
       if (kind == ROUND_RESET_CALCULATION) begin
         value = 32'h1;
         while (value[0] && value[6:4] < 4) read_value(ADDRESS_STATUS, value);
         if (!value[0]) fail($sformatf("%s: round ended before its calculation phase was seen", what));
         $display("%s: AXI reset in phase %0d", what, value[6:4]);
       end
-      if (kind == ROUND_RESET_CAPTURE || kind == ROUND_RESET_CALCULATION) begin
+      if (kind == ROUND_RESET_CAPTURE || kind == ROUND_RESET_CALCULATION || kind == ROUND_LIMIT_AXI_RESET) begin
         axi.enter_drive();
         axi_reset_n = 1'b0;
         round_reset_edge = edge_count;
@@ -1763,7 +1796,21 @@
         axi_reset_n = 1'b1;
         reset_axi_expectation();
       end
-      wait_idle(what, 40000);
+
+      // the ceiling reads its reset value in the first cycle after the AXI reset, ahead of the fit
+      if (kind == ROUND_LIMIT_AXI_RESET) begin
+        int release_at;
+        release_at = edge_count;
+        pole_limit_access("POLE_LIMIT in the first cycle after the AXI reset", result);
+        if (result.accept_edge < 0 || result.accept_edge - release_at > 10)
+          fail($sformatf("%s: POLE_LIMIT read after the AXI reset accepted late", what));
+        $display("%s: POLE_LIMIT read %h, accepted %0d edges after the AXI reset ended", what, result.data,
+                 result.accept_edge - release_at);
+        read_value(ADDRESS_STATUS, value);
+        if (!value[0] || value[6:4] > 2)
+          fail($sformatf("%s: CAL_STATUS %h after the AXI reset, which came too late for the fit", what, value));
+      end
+      wait_idle(what, 40000, 32'h0000_007F);
 
       if (kind == ROUND_WRITES)
         foreach (parameters[i]) write_register(parameters[i], saved[i]);
@@ -1837,16 +1884,32 @@
       $write("%s: correlation", what);
       foreach (correlation[lag]) $write(" %0d", correlation[lag]);
       $write("\n");
-      fit(correlation, lags, mu_gain, mu_pole, pole, gain, fit_delay);
-      $display("%s: fit pole %h gain %h delay %0d", what, pole, 16'(gain), fit_delay);
+      fit(correlation, lags, mu_gain, mu_pole, limit, pole, gain, fit_delay, limited);
+      round_limited = limited;
+      round_step = int'(correlation[fit_delay + 1] >>> mu_pole);
+      $display("%s: fit pole %h gain %h delay %0d, pole_limited %0d at limit %0d", what, pole, 16'(gain), fit_delay,
+               limited, limit);
       read_expect(ADDRESS_POLE, 32'(pole), "FIT_POLE");
       read_expect(ADDRESS_GAIN, 32'(16'(gain)), "FIT_GAIN");
       read_expect(ADDRESS_DELAY, 32'(fit_delay), "FIT_DELAY");
       expected_register[ADDRESS_POLE[7:2]] = 32'(pole);
       expected_register[ADDRESS_GAIN[7:2]] = 32'(16'(gain));
       expected_register[ADDRESS_DELAY[7:2]] = 32'(fit_delay);
+
+      // pole_limited is clear from the start of the round to its fit, and then holds the model's value
+      if (round_start_status[0] && round_start_status[6:4] < 3 && round_start_status[3])
+        fail($sformatf("%s: CAL_STATUS %h, pole_limited not cleared when the round started", what,
+                       round_start_status));
+      for (int i = first_poll; i < poll_status.size(); i++) begin
+        value = poll_status[i];
+        if (value[0] && value[6:4] < 3 && value[3])
+          fail($sformatf("%s: CAL_STATUS %h before the fit, pole_limited set", what, value));
+        if ((!value[0] || value[6:4] > 3) && value[3] != limited)
+          fail($sformatf("%s: CAL_STATUS %h after the fit, model pole_limited %0d", what, value, limited));
+      end
+
       used_numerator = numerator;
-      if (kind == ROUND_RESET_CAPTURE) begin
+      if (kind == ROUND_RESET_CAPTURE || kind == ROUND_LIMIT_AXI_RESET) begin
         foreach (used_numerator[i]) used_numerator[i] = 0;
         calculate(pole, gain, fit_delay, 16'h4000, used_numerator, new_sets, words);
       end else begin
@@ -1908,12 +1971,13 @@
       enable_edge = result.accept_edge;
       wait_edges(16);
 
-      check_round("short round", ROUND_WRITES, 32, 8, modulator_delay, 8, 31, 16'h3F00, numerator, pole, gain);
+      check_round("short round", ROUND_WRITES, 32, 8, modulator_delay, 8, 31, POLE_LIMIT_RESET, 16'h3F00, numerator,
+                  pole, gain);
 
       // five blocks leave three bytes of the second test-bit word unused
       write_register(ADDRESS_CAPTURE, 5);
-      check_round("five-block round", ROUND_OWNERSHIP, 5, 8, modulator_delay, 8, 31, 16'h3F00, numerator, pole,
-                  gain);
+      check_round("five-block round", ROUND_OWNERSHIP, 5, 8, modulator_delay, 8, 31, POLE_LIMIT_RESET, 16'h3F00,
+                  numerator, pole, gain);
 
       // a length above 1024 acts as 1024 blocks, which fills all four residual memories
       pole = 16'h3E00;
@@ -1921,7 +1985,8 @@
       write_register(ADDRESS_CAPTURE, 32'h0000_07FF);
       write_register(ADDRESS_LAGS, 3);
       write_register(ADDRESS_STEP, 32'h0000_1412);
-      check_round("long round", ROUND_PLAIN, 1024, 3, modulator_delay, 18, 20, 16'h3F00, numerator, pole, gain);
+      check_round("long round", ROUND_PLAIN, 1024, 3, modulator_delay, 18, 20, POLE_LIMIT_RESET, 16'h3F00,
+                  numerator, pole, gain);
 
       wait_edges(2 * SETTLE + OUT + 8);
       check_stream("calibration", block0_edge, edge_count - OUT - 1, initial_sets);
@@ -1952,6 +2017,7 @@
       int pole;
       int gain;
       int delay;
+      bit limited;
 
       start_run(STREAM_RANDOM);
 
@@ -2111,12 +2177,404 @@
         if ({high, value} != 64'(correlation[lag]))
           fail($sformatf("short round: correlation %0d is %h, model %h", lag, {high, value}, 64'(correlation[lag])));
       end
-      fit(correlation, 2, 8, 8, pole, gain, delay);
+      fit(correlation, 2, 8, 8, POLE_LIMIT_RESET, pole, gain, delay, limited);
       read_expect(ADDRESS_POLE, 32'(pole), "short round FIT_POLE");
       read_expect(ADDRESS_GAIN, 32'(16'(gain)), "short round FIT_GAIN");
       read_expect(ADDRESS_DELAY, 32'(delay), "short round FIT_DELAY");
     endtask
 
+    // POLE CEILING
+
+    function automatic void check_register_timing(input string what, input axi_result_t result);
+      if (!result.aborted && result.valid_edge >= 0 && result.valid_edge != result.accept_edge + 2)
+        fail($sformatf("%s: POLE_LIMIT answered %0d clk edges after acceptance, expected 2", what,
+                       result.valid_edge - result.accept_edge));
+    endfunction
+
+    task automatic write_pole_limit(input logic [31:0] value, input string what);
+      axi_result_t result;
+      write_access(ADDRESS_POLE_LIMIT, value, 4'hF, OKAY, what, result);
+      check_register_timing(what, result);
+      expected_register[ADDRESS_POLE_LIMIT[7:2]] = value & register_mask(ADDRESS_POLE_LIMIT);
+    endtask
+
+    task automatic pole_limit_access(input string what, output axi_result_t result);
+      read_access(ADDRESS_POLE_LIMIT, OKAY, what, result);
+      if (!result.aborted && result.resp == OKAY && result.data != expected_register[ADDRESS_POLE_LIMIT[7:2]])
+        fail($sformatf("%s: POLE_LIMIT read %h, expected %h", what, result.data,
+                       expected_register[ADDRESS_POLE_LIMIT[7:2]]));
+      check_register_timing(what, result);
+    endtask
+
+    task automatic read_pole_limit(input string what);
+      axi_result_t result;
+      pole_limit_access(what, result);
+    endtask
+
+    // Row layout of the reference model's table, and of the figures below: af before the fit in bits
+    // 127..112, the step c[peak+1] >> mu_pole in 111..80, the limit in 79..64, then af after the fit,
+    // A8, a and pole_limited in 16 bits each.
+    function automatic bit pole_row_matches(input logic [127:0] row, output string text);
+      longint correlation [];
+      int numerator [16];
+      int pole;
+      int gain;
+      int delay;
+      bit limited;
+      tile_sets_t sets;
+      logic [25:0] words [$];
+
+      // with two lags the peak is lag 0, so lag 1 carries the step at mu_pole 0
+      correlation = new[2];
+      correlation[0] = 0;
+      correlation[1] = longint'($signed(row[111:80]));
+      pole = int'(row[127:112]);
+      gain = 0;
+      fit(correlation, 2, 0, 0, int'(row[79:64]), pole, gain, delay, limited);
+      foreach (numerator[i]) numerator[i] = 0;
+      calculate(pole, gain, delay, 16'h4000, numerator, sets, words);
+      text = $sformatf("af %0d step %0d limit %0d: bench af %0d A8 %0d a %0d pole_limited %0d, table %0d %0d %0d %0d",
+                       row[127:112], $signed(row[111:80]), row[79:64], pole, sets[7].a8, sets[7].a, limited,
+                       row[63:48], row[47:32], row[31:16], row[15:0]);
+      return pole == int'(row[63:48]) && sets[7].a8 == int'(row[47:32]) && sets[7].a == int'(row[31:16]) &&
+             32'(limited) == 32'(row[15:0]);
+    endfunction
+
+    // The bench's fit and calculator against the figures of the specification and against the table
+    // that the reference model writes.
+    function automatic void check_pole_model();
+      logic [127:0] figures [6];
+      logic [127:0] rows [MAX_POLE_ROWS];
+      string text;
+      int count;
+      int mismatches;
+      int limited_rows;
+
+      figures[0] = {16'd16000, 32'd500, 16'd12000, 16'd12000, 16'd42, 16'd11986, 16'd1};
+      figures[1] = {16'd11900, 32'd500, 16'd12000, 16'd12000, 16'd42, 16'd11986, 16'd1};
+      figures[2] = {16'd15800, 32'd500, 16'd16000, 16'd16000, 16'd424, 16'd16002, 16'd1};
+      figures[3] = {16'd6800, 32'd500, 16'd6860, 16'd6860, 16'd0, 16'd4466, 16'd1};
+      figures[4] = {16'd5000, 32'd500, 16'd0, 16'd0, 16'd0, 16'd4466, 16'd1};
+      figures[5] = {16'd0, -32'sd1, 16'd0, 16'd0, 16'd0, 16'd4466, 16'd0};
+      foreach (figures[i]) if (!pole_row_matches(figures[i], text)) fail({"pole ceiling figure: ", text});
+
+      count = count_entries(POLE_TABLE);
+      if (count <= 0 || count > MAX_POLE_ROWS) begin
+        fail($sformatf("%s: %0d rows, expected 1 to %0d", POLE_TABLE, count, MAX_POLE_ROWS));
+        return;
+      end
+      $readmemh(POLE_TABLE, rows, 0, count - 1);
+      mismatches = 0;
+      limited_rows = 0;
+      for (int i = 0; i < count; i++) begin
+        if (rows[i][0]) limited_rows++;
+        if (!pole_row_matches(rows[i], text)) begin
+          mismatches++;
+          if (mismatches <= 3) fail($sformatf("pole ceiling table row %0d: %s", i, text));
+        end
+      end
+      if (limited_rows == 0 || limited_rows == count)
+        fail($sformatf("pole ceiling table: %0d of %0d rows limited, both kinds needed", limited_rows, count));
+      if (mismatches == 0)
+        $display("pole ceiling: bench model agrees with the reference model on %0d rows, %0d of them limited", count,
+                 limited_rows);
+    endfunction
+
+    // The stand-in modulator leaks each test bit one sample late. With two lags the peak is then lag 0
+    // and the pole step comes from the leak itself, positive and about 500 codes at mu_pole 9.
+    task automatic start_ceiling_run(output tile_sets_t initial_sets, output int numerator[16]);
+      swap_count = 0;
+      modulator_delay = 3;
+      modulator_lag = 1;
+      start_run(STREAM_MODULATOR);
+      default_sets(initial_sets);
+      write_register(ADDRESS_SEED, 32'h0000_2D4B);
+      write_register(ADDRESS_CAPTURE, 64);
+      write_register(ADDRESS_LAGS, 2);
+      foreach (numerator[i]) numerator[i] = 0;
+      numerator[0] = 16'h0400;
+      numerator[1] = -16'sh0800;
+      numerator[2] = 16'h0400;
+      for (int i = 0; i < 3; i++) write_register(ADDRESS_NUMERATOR + 16'(4 * i), numerator[i]);
+      write_register(ADDRESS_CONFIG, 32'(modulator_delay << 8 | 1));
+      wait_edges(16);
+    endtask
+
+    // A new nominal gain in every round makes each swap show in the output.
+    task automatic ceiling_round(input string what, input round_t kind, input int limit, input int mu_pole,
+                                 input int nominal, input int numerator[16], input bit expected, inout int pole,
+                                 inout int gain);
+      write_register(ADDRESS_NOMINAL, nominal);
+      write_register(ADDRESS_STEP, 32'(mu_pole << 8 | 8));
+      check_round(what, kind, 64, 2, modulator_delay, 8, mu_pole, limit, nominal, numerator, pole, gain);
+      if (round_limited != expected)
+        fail($sformatf("%s: the model's fit gives pole_limited %0d, the test is set up for %0d", what, round_limited,
+                       expected));
+    endtask
+
+    // The first status read of a round after a limited one shows the flag cleared only if it came before the fit.
+    function automatic void check_flag_cleared(input string what);
+      if (!round_start_status[0] || round_start_status[6:4] > 2)
+        fail($sformatf("%s: first CAL_STATUS %h of the round came after the fit", what, round_start_status));
+    endfunction
+
+    function automatic void check_round_polls(input string what);
+      for (int s = 0; s < swap_count; s++)
+        check_pending_polls(what, s, swap_command[s], (s + 1 < swap_count) ? swap_command[s + 1] : edge_count);
+    endfunction
+
+    task automatic test_pole_ceiling();
+      tile_sets_t initial_sets;
+      int numerator [16];
+      int pole;
+      int gain;
+
+      start_ceiling_run(initial_sets, numerator);
+      gain = 16'h4000;
+
+      // the fit runs into a ceiling of 12000 and stays there
+      write_pole_limit(12000, "POLE_LIMIT");
+      pole = 11900;
+      write_register(ADDRESS_POLE, pole);
+      ceiling_round("ceiling round", ROUND_PLAIN, 12000, 9, 16'h3F00, numerator, 1, pole, gain);
+      ceiling_round("second ceiling round", ROUND_PLAIN, 12000, 9, 16'h3A00, numerator, 1, pole, gain);
+      check_flag_cleared("second ceiling round");
+
+      // a higher ceiling lets the pole rise
+      write_pole_limit(16000, "POLE_LIMIT");
+      ceiling_round("raised ceiling", ROUND_PLAIN, 16000, 9, 16'h4200, numerator, 0, pole, gain);
+      check_flag_cleared("raised ceiling");
+      pole = 15800;
+      write_register(ADDRESS_POLE, pole);
+      ceiling_round("ceiling of 16000", ROUND_PLAIN, 16000, 9, 16'h3C00, numerator, 1, pole, gain);
+
+      // FIT_POLE above the ceiling is kept as written until the next fit holds it
+      write_pole_limit(12000, "POLE_LIMIT");
+      pole = 16000;
+      write_register(ADDRESS_POLE, pole);
+      read_expect(ADDRESS_POLE, 32'd16000, "FIT_POLE above the ceiling");
+      read_expect(ADDRESS_STATUS, 32'h8, "pole_limited after a FIT_POLE write");
+      ceiling_round("FIT_POLE above the ceiling", ROUND_PLAIN, 12000, 9, 16'h3E00, numerator, 1, pole, gain);
+
+      wait_edges(2 * SETTLE + OUT + 8);
+      check_stream("pole ceiling", block0_edge, edge_count - OUT - 1, initial_sets);
+      check_round_polls("pole ceiling");
+    endtask
+
+    task automatic test_pole_limit();
+      tile_sets_t initial_sets;
+      axi_result_t result;
+      logic [15:0] neighbours [$];
+      int numerator [16];
+      int pole;
+      int gain;
+
+      start_ceiling_run(initial_sets, numerator);
+
+      // register
+      read_pole_limit("POLE_LIMIT reset value");
+      write_pole_limit(32'hFFFF_FFFF, "POLE_LIMIT all ones");
+      read_pole_limit("POLE_LIMIT all ones");
+      write_pole_limit(32'hA5C3_5A3C, "POLE_LIMIT pattern");
+      read_pole_limit("POLE_LIMIT pattern");
+      write_pole_limit(32'h0, "POLE_LIMIT zero");
+      read_pole_limit("POLE_LIMIT zero");
+      write_access(ADDRESS_POLE_LIMIT + 16'h2, 32'h0000_1234, 4'hF, OKAY, "address bits 1 and 0 ignored", result);
+      expected_register[ADDRESS_POLE_LIMIT[7:2]] = 32'h0000_1234;
+      read_expect(ADDRESS_POLE_LIMIT + 16'h3, 32'h0000_1234, "address bits 1 and 0 ignored");
+      write_access(ADDRESS_POLE_LIMIT, 32'h0000_0BCD, 4'b0011, SLVERR, "partial strobe", result);
+      read_pole_limit("POLE_LIMIT after a partial strobe");
+      neighbours = '{16'h0028, 16'h0038};
+      foreach (neighbours[i]) begin
+        read_access(neighbours[i], DECERR, "unmapped read", result);
+        write_expect(neighbours[i], 32'h0000_0055, DECERR, "unmapped write");
+      end
+      read_pole_limit("POLE_LIMIT after unmapped writes");
+      read_axi_registers("AXI registers after POLE_LIMIT writes");
+      read_core_registers("core registers after POLE_LIMIT writes");
+
+      // A ceiling of 0 flags a fit above it, not one that lands on it or below. The negative nominal gain
+      // turns the leak's correlation round, so that the next step takes the sum below zero.
+      gain = 16'h4000;
+      write_pole_limit(0, "POLE_LIMIT");
+      pole = 0;
+      write_register(ADDRESS_POLE, pole);
+      ceiling_round("pole at a ceiling of 0", ROUND_PLAIN, 0, 31, 16'hC400, numerator, 0, pole, gain);
+      pole = 200;
+      write_register(ADDRESS_POLE, pole);
+      ceiling_round("sum below a ceiling of 0", ROUND_PLAIN, 0, 9, 16'hC000, numerator, 0, pole, gain);
+      if (round_step >= -200)
+        fail($sformatf("sum below a ceiling of 0: step %0d, the test needs the sum below zero", round_step));
+      pole = 5000;
+      write_register(ADDRESS_POLE, pole);
+      ceiling_round("ceiling of 0", ROUND_PLAIN, 0, 9, 16'h3A00, numerator, 1, pole, gain);
+
+      // the highest ceiling that still gives A8 of 0
+      write_pole_limit(6860, "POLE_LIMIT");
+      pole = 6700;
+      write_register(ADDRESS_POLE, pole);
+      ceiling_round("ceiling of 6860", ROUND_PLAIN, 6860, 9, 16'h4200, numerator, 1, pole, gain);
+
+      // writes while the round is busy and while its swap is pending reach only the next round
+      write_pole_limit(12000, "POLE_LIMIT");
+      pole = 11900;
+      write_register(ADDRESS_POLE, pole);
+      limit_busy_value = 16383;
+      limit_pending_value = 8000;
+      ceiling_round("POLE_LIMIT written in a round", ROUND_LIMIT_WRITES, 12000, 9, 16'h3E00, numerator, 1, pole,
+                    gain);
+      ceiling_round("round after the POLE_LIMIT writes", ROUND_PLAIN, 8000, 9, 16'h4000, numerator, 1, pole, gain);
+
+      // The reset ceiling never flags. Its A8 of 511 comes last, because the stage-2 residual it leaves
+      // would swamp the leak in the correlation of any later round.
+      write_pole_limit(16383, "POLE_LIMIT");
+      pole = 16300;
+      write_register(ADDRESS_POLE, pole);
+      ceiling_round("ceiling of 16383", ROUND_PLAIN, 16383, 9, 16'h3C00, numerator, 0, pole, gain);
+      if (pole != 16383) fail($sformatf("ceiling of 16383: fit pole %0d, the test needs it clamped", pole));
+
+      wait_edges(2 * SETTLE + OUT + 8);
+      check_stream("pole limit", block0_edge, edge_count - OUT - 1, initial_sets);
+      check_round_polls("pole limit");
+    endtask
+
+    // Core reset alone of ten clk edges, with POLE_LIMIT read in the first cycle after it ends.
+    task automatic core_reset_with_read(input string what, output int fall_edge, output int block0);
+      axi_result_t result;
+      axi.enter_drive();
+      rst_n = 1'b0;
+      fall_edge = edge_count;
+      wait_edges(10);
+      axi.wait_drive();
+      rst_n = 1'b1;
+      release_edge = edge_count;
+      reset_core_expectation();
+      default_sets(shadow);
+      pole_limit_access({what, ", POLE_LIMIT in the first cycle after"}, result);
+      if (result.accept_edge < 0 || result.accept_edge - release_edge > 16)
+        fail($sformatf("%s: POLE_LIMIT read after the core reset accepted late", what));
+      $display("%s: POLE_LIMIT read %h, accepted %0d edges after the core reset ended", what, result.data,
+               result.accept_edge - release_edge);
+      wait_block0(what, block0);
+      read_expect(ADDRESS_STATUS, 32'h0, what);
+      read_core_registers(what);
+    endtask
+
+    task automatic test_core_reset_ceiling();
+      tile_sets_t initial_sets;
+      axi_result_t result;
+      logic [31:0] value;
+      int numerator [16];
+      int fall [2];
+      int block0_after [2];
+      int pole;
+      int gain;
+
+      swap_count = 0;
+      start_run(STREAM_RANDOM);
+      default_sets(initial_sets);
+      write_register(ADDRESS_SEED, 32'h0000_61A7);
+      write_register(ADDRESS_CONFIG, 32'h0000_0001);
+      write_register(ADDRESS_CAPTURE, 64);
+      write_register(ADDRESS_LAGS, 4);
+      write_register(ADDRESS_STEP, 32'h0000_1F08);
+      write_register(ADDRESS_NOMINAL, 32'h0000_3800);
+      foreach (numerator[i]) numerator[i] = 0;
+      numerator[0] = 16'h0200;
+      numerator[1] = -16'sh0400;
+      numerator[2] = 16'h0200;
+      for (int i = 0; i < 3; i++) write_register(ADDRESS_NUMERATOR + 16'(4 * i), numerator[i]);
+
+      // With mu_pole 31 the step is 0 or -1, so a FIT_POLE above the ceiling is held whatever the codes.
+      write_pole_limit(9000, "POLE_LIMIT");
+      pole = 15000;
+      gain = 16'h4000;
+      write_register(ADDRESS_POLE, pole);
+      check_round("limited round", ROUND_PLAIN, 64, 4, 0, 8, 31, 9000, 16'h3800, numerator, pole, gain);
+      if (!round_limited) fail("limited round: the test needs the fit held by the ceiling");
+      read_expect(ADDRESS_STATUS, 32'h8, "pole_limited after the round");
+
+      // a core reset alone clears pole_limited and keeps the ceiling
+      core_reset_with_read("core reset after a limited round", fall[0], block0_after[0]);
+
+      // a core reset in the capture stops the round
+      write_access(ADDRESS_COMMAND, 32'h1, 4'hF, OKAY, "CAL_COMMAND", result);
+      pending_owner = 1;
+      read_value(ADDRESS_STATUS, value);
+      if (!value[0] || value[6:4] != 1) fail($sformatf("CAL_STATUS %h, round not in its capture", value));
+      core_reset_with_read("core reset in a round", fall[1], block0_after[1]);
+
+      // the next round still uses the written ceiling
+      pole = 16'h3C00;
+      gain = 16'h4000;
+      check_round("round after the core reset", ROUND_PLAIN, 64, 4, 0, 8, 31, 9000, 16'h3800, numerator, pole, gain);
+      if (!round_limited) fail("round after the core reset: the test needs the fit held by the ceiling");
+      read_axi_registers("AXI registers after the core resets");
+      wait_edges(2 * SETTLE + OUT + 8);
+
+      check_stream("before the core reset after a round", block0_edge, last_valid_before(fall[0]) - OUT,
+                   initial_sets);
+      check_stream("between the core resets", block0_after[0], last_valid_before(fall[1]) - OUT, initial_sets);
+      check_stream("after the core reset in a round", block0_after[1], edge_count - OUT - 1, initial_sets);
+      check_round_polls("core reset ceiling");
+    endtask
+
+    task automatic test_axi_reset_ceiling();
+      tile_sets_t initial_sets;
+      tile_sets_t first_set;
+      int numerator [16];
+      int request_edge;
+      int pole;
+      int gain;
+
+      swap_count = 0;
+      start_run(STREAM_RANDOM);
+      default_sets(initial_sets);
+
+      // software's own set first, so that the round's zero taps and unit gain show
+      make_set(9000, 16'h3A00, 5, 1024, first_set);
+      send_set(first_set);
+      request_swap(1, request_edge);
+      wait_idle("swap before the round", 400);
+
+      // With mu_pole 31 the step is 0 or -1, so a FIT_POLE above the ceiling is held whatever the codes.
+      write_register(ADDRESS_SEED, 32'h0000_3C5A);
+      write_register(ADDRESS_CONFIG, 32'h0000_0001);
+      write_register(ADDRESS_CAPTURE, 128);
+      write_register(ADDRESS_LAGS, 4);
+      write_register(ADDRESS_STEP, 32'h0000_1F08);
+      write_pole_limit(10000, "POLE_LIMIT");
+      pole = 15000;
+      gain = 16'h4000;
+      write_register(ADDRESS_POLE, pole);
+      foreach (numerator[i]) numerator[i] = 0;
+      check_round("round with an AXI reset and a ceiling", ROUND_LIMIT_AXI_RESET, 128, 4, 0, 8, 31, 10000, 16'h4000,
+                  numerator, pole, gain);
+      if (!round_limited) fail("round with an AXI reset: the test needs the fit held by the ceiling");
+
+      // the next round takes the reset ceiling
+      write_register(ADDRESS_CONFIG, 32'h0000_0001);
+      write_register(ADDRESS_CAPTURE, 64);
+      write_register(ADDRESS_LAGS, 4);
+      write_register(ADDRESS_STEP, 32'h0000_1F08);
+      write_register(ADDRESS_NOMINAL, 32'h0000_3800);
+      numerator[0] = 16'h0200;
+      numerator[1] = -16'sh0400;
+      numerator[2] = 16'h0200;
+      for (int i = 0; i < 3; i++) write_register(ADDRESS_NUMERATOR + 16'(4 * i), numerator[i]);
+      pole = 16200;
+      write_register(ADDRESS_POLE, pole);
+      check_round("round after the AXI reset", ROUND_PLAIN, 64, 4, 0, 8, 31, POLE_LIMIT_RESET, 16'h3800, numerator,
+                  pole, gain);
+      if (pole < 16199) fail($sformatf("round after the AXI reset: fit pole %0d, the test needs it near 16200", pole));
+      read_axi_registers("AXI registers after the rounds");
+      read_pole_limit("POLE_LIMIT after the rounds");
+      wait_edges(2 * SETTLE + OUT + 8);
+
+      check_stream("AXI reset ceiling", block0_edge, edge_count - OUT - 1, initial_sets);
+      check_round_polls("AXI reset ceiling");
+    endtask
+
   endclass
 
   // MAIN
@@ -2133,10 +2591,23 @@
       "swap_core_reset": bench.test_swap_core_reset();
       "swap_axi_reset": bench.test_swap_axi_reset();
       "swap_sequence": bench.test_swap_sequence();
-      "core_reset_traffic": bench.test_core_reset_traffic();
-      "axi_reset_traffic": bench.test_axi_reset_traffic();
-      "calibration": bench.test_calibration();
-      "registers": bench.test_registers();
+      "core_reset_traffic": begin
+        bench.test_core_reset_traffic();
+        bench.test_core_reset_ceiling();
+      end
+      "axi_reset_traffic": begin
+        bench.test_axi_reset_traffic();
+        bench.test_axi_reset_ceiling();
+      end
+      "calibration": begin
+        bench.check_pole_model();
+        bench.test_calibration();
+        bench.test_pole_ceiling();
+      end
+      "registers": begin
+        bench.test_registers();
+        bench.test_pole_limit();
+      end
       "decay": bench.test_decay();
       "axi_reset_hidden": bench.test_axi_reset_hidden();
       default: fail($sformatf("unknown test %s", test_name));
