// Numerator on the stage-2 codes, in two stages.
module dcf_numerator #(
  parameter int TAPS = dcf_pkg::TAPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,            // tagged block enters the window register
  input  logic [TAPS-1:0][15:0]  shadow_taps,
  input  logic [4*TAPS-1:0]      window_stage2,
  output logic signed [19:0]     x
);

  localparam int GROUP = 8;                               // products per carry-save group
  localparam int GROUPS = (TAPS + GROUP - 1) / GROUP;
  localparam int ROWS = 2 * GROUP + 1;                    // two rows a product, one for the corrections
  localparam int LEVELS = 6;                              // enough to bring 17 rows down to two
  localparam int WIDTH = 24;                              // sixteen products of 2^18 at most

  // ACTIVE TAPS
  logic [TAPS-1:0][15:0] active_taps;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_taps <= '0;
    else if (load)
      active_taps <= shadow_taps;
  end

  // CARRY-SAVE TREE
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                     input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // Every level turns each whole group of three rows into two and moves the
  // rows left over down behind them. Only the first count rows are in use.
  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [ROWS-1:0][WIDTH-1:0] rows, input int count);
    logic [ROWS-1:0][WIDTH-1:0] current;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int remaining;
    int triples;

    current = rows;
    remaining = count;
    for (int level = 0; level < LEVELS; level++) begin
      triples = remaining > 2 ? remaining / 3 : 0;
      next = '0;
      for (int t = 0; t < ROWS / 3; t++) begin
        if (t < triples)
          next[2*t +: 2] = compress(current[3*t], current[3*t+1], current[3*t+2]);
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * triples && r < remaining)
          next[r - triples] = current[r];
      end
      current = next;
      remaining = remaining - triples;
    end
    return current[1:0];
  endfunction

  // STAGE 1, PRODUCT ROWS
  // Each code is recoded into two radix-4 digits, so a product is two rows of
  // 0, b or 2b, inverted for a negative digit. The low digit's +1 sits in the
  // free bit 0 of the high row, and the high digits' +4 are counted into the
  // last row.
  logic [GROUPS-1:0][1:0][WIDTH-1:0] group_next;
  logic [GROUPS-1:0][1:0][WIDTH-1:0] group_sum;    // carry and sum vector of each group

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [ROWS-1:0][WIDTH-1:0] rows;
      logic [WIDTH-1:0]           corrections;

      rows = '0;
      corrections = '0;
      for (int k = 0; k < GROUP; k++) begin
        int               i;
        logic [4:0]       code_bits;
        logic [WIDTH-1:0] tap_single;
        logic [WIDTH-1:0] tap_double;
        logic [WIDTH-1:0] low_row;
        logic [WIDTH-1:0] high_row;
        logic             low_negate;
        logic             high_negate;

        i = g * GROUP + k;
        if (i < TAPS) begin
          code_bits = {window_stage2[4*i +: 4], 1'b0};
          tap_single = WIDTH'($signed(active_taps[i]));
          tap_double = tap_single << 1;
          low_negate = code_bits[2];
          high_negate = code_bits[4];
          if (code_bits[1] ^ code_bits[0])
            low_row = tap_single;
          else if ((code_bits[2] & ~code_bits[1] & ~code_bits[0]) | (~code_bits[2] & code_bits[1] & code_bits[0]))
            low_row = tap_double;
          else
            low_row = '0;
          if (code_bits[3] ^ code_bits[2])
            high_row = tap_single;
          else if ((code_bits[4] & ~code_bits[3] & ~code_bits[2]) | (~code_bits[4] & code_bits[3] & code_bits[2]))
            high_row = tap_double;
          else
            high_row = '0;
          rows[2*k] = low_row ^ {WIDTH{low_negate}};
          rows[2*k+1] = ((high_row ^ {WIDTH{high_negate}}) << 2) | WIDTH'(low_negate);
          corrections = corrections + (WIDTH'(high_negate) << 2);
        end
      end
      // Group 0 also carries half of the 4 bits that the total drops, so the
      // shift rounds half up.
      if (g == 0)
        corrections = corrections + WIDTH'(8);
      rows[ROWS-1] = corrections;
      group_next[g] = reduce(rows, ROWS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      group_sum <= '0;
    else
      group_sum <= group_next;
  end

  // STAGE 2, TOTAL
  logic [ROWS-1:0][WIDTH-1:0] total_rows;
  logic [1:0][WIDTH-1:0]      total_level;
  logic [19:0]                x_next;

  always_comb begin
    total_rows = '0;
    for (int g = 0; g < GROUPS; g++)
      total_rows[2*g +: 2] = group_sum[g];
  end

  assign total_level = reduce(total_rows, 2 * GROUPS);
  assign x_next = 20'((total_level[0] + total_level[1]) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n)
      x <= '0;
    else
      x <= x_next;
  end

endmodule
