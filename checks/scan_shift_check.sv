// Shifts a random pattern into every scan chain and checks that each chain returns it after its length.
`timescale 1ps / 1ps

module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int PATTERN_BITS = 64,
  parameter int MAX_BITS = 4096,
  parameter int HALF_PERIOD = 5000               // 100 MHz shift clock
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int longest = 0;
  int errors [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int total;

  // LENGTHS
  // The chain lengths come from the stitching's listing, as +length<chain>=<flops>.
  initial begin
    int value;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $display("scan_shift: FAIL no length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      longest = (length[c] > longest) ? length[c] : longest;
      errors[c] = 0;
      checked[c] = 0;
    end
    total = longest + PATTERN_BITS;
    if (total > MAX_BITS) begin
      $display("scan_shift: FAIL chains of %0d flops are longer than the bench's %0d bits", longest, MAX_BITS - PATTERN_BITS);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < total; t++) begin
        pattern[c][t] = $urandom_range(1, 0);
      end
    end
  end

  // SHIFT
  // Bit t enters at rising edge t + 1, so after edge k a chain of length L shows bit k - L on its output.
  // Every scan flop has only QN, so a chain of odd length returns the pattern inverted.
  initial begin
    clk = 1'b0;
    scan_in = '0;
    #1;
    for (int k = 0; k < total; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][k - length[c]] ^ length[c][0])) begin
            errors[c]++;
            if (errors[c] <= 3) begin
              $display("scan_shift: chain %0d after edge %0d shows %b for bit %0d, expected %b", c, k,
                       scan_out[c], k - length[c], pattern[c][k - length[c]] ^ length[c][0]);
            end
          end
        end
        scan_in[c] = pattern[c][k];
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      string polarity;
      string verdict;
      polarity = "not inverting";
      if (length[c][0]) polarity = "inverting";
      verdict = "PASS";
      if (errors[c] > 0) verdict = "FAIL";
      $display("scan_shift: chain %0d, %0d flops, %s, %0d bits checked, %0d wrong: %s", c, length[c], polarity,
               checked[c], errors[c], verdict);
    end
    $finish;
  end

endmodule
