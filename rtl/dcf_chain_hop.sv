// One hop of a partial-state chain, a multiply by the pole and an add.
module dcf_chain_hop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               bypass,        // first tile, the addend goes straight out
  input  logic               load,          // tagged block enters the multiply
  input  logic [15:0]        shadow_pole,
  input  logic [20:0]        link_in,
  input  logic signed [19:0] addend,
  input  logic               addend_swap,
  output logic [20:0]        link_out
);

  // Row signs are restored by adding minus the sum of 2^(21+2j) over the eight rows, modulo 2^34.
  localparam logic [33:0] SIGN_OFFSET = 34'h155600000;

  // Half of the dropped 14 bits, so the shift rounds half up. Truncation here
  // leaves a bias that the block loops integrate with a gain of 1/(1-a)^2.
  localparam logic [33:0] ROUNDING = 34'h2000;

  logic multiply_clk;

  dcf_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (!bypass || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (multiply_clk)
  );

  // ACTIVE POLE
  logic [15:0] active_pole;

  always_ff @(posedge multiply_clk) begin
    if (!rst_n)
      active_pole <= '0;
    else if (load)
      active_pole <= shadow_pole;
  end

  // BOOTH ROWS
  // The pole is static between swaps, so it is the recoded operand and the
  // state from the link pins only feeds the row multiplexers.
  logic [16:0]       pole_bits;
  logic [7:0]        pole_single;
  logic [7:0]        pole_double;
  logic [7:0]        pole_negate;
  logic [8:0][33:0]  rows;

  assign pole_bits = {active_pole, 1'b0};

  always_comb begin
    logic [21:0] state_single;
    logic [21:0] state_double;
    logic [21:0] row;
    logic [33:0] negate_bits;

    state_single = 22'($signed(link_in[19:0]));
    state_double = state_single << 1;
    negate_bits = '0;
    for (int j = 0; j < 8; j++) begin
      pole_single[j] = pole_bits[2*j+1] ^ pole_bits[2*j];
      pole_double[j] = (pole_bits[2*j+2] & ~pole_bits[2*j+1] & ~pole_bits[2*j]) | (~pole_bits[2*j+2] & pole_bits[2*j+1] & pole_bits[2*j]);
      pole_negate[j] = pole_bits[2*j+2];
      row = pole_single[j] ? state_single : (pole_double[j] ? state_double : '0);
      row = row ^ {22{pole_negate[j]}};
      row[21] = ~row[21];
      rows[j] = 34'(row) << (2 * j);
      negate_bits[2*j] = pole_negate[j];
    end
    rows[8] = SIGN_OFFSET | ROUNDING | negate_bits;
  end

  // CARRY-SAVE TREE
  function automatic logic [1:0][33:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  logic [5:0][33:0] level1;
  logic [3:0][33:0] level2;
  logic [2:0][33:0] level3;
  logic [1:0][33:0] level4;

  assign level1[1:0] = compress(rows[0], rows[1], rows[2]);
  assign level1[3:2] = compress(rows[3], rows[4], rows[5]);
  assign level1[5:4] = compress(rows[6], rows[7], rows[8]);
  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level4 = compress(level3[0], level3[1], level3[2]);

  // PRODUCT REGISTERS
  // The product leaves this stage as a sum and a carry vector, so the path
  // from the link pins ends without a carry chain.
  logic [33:0] product_sum;
  logic [33:0] product_carry;
  logic        product_swap;

  always_ff @(posedge multiply_clk) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
      product_swap <= 1'b0;
    end else begin
      product_sum <= level4[0];
      product_carry <= level4[1];
      product_swap <= link_in[20];
    end
  end

  // ADD
  // Adding the addend at bit 14 ahead of the shift is exact, and bits 33 to
  // 14 are (a * s + 2^13) >> 14 + addend, wrapped. The three operands go through
  // one carry-save level, so synthesis sees a single carry chain.
  logic [1:0][33:0] add_rows;
  logic [19:0]      sum;

  assign add_rows = compress(product_sum, product_carry, {addend, 14'b0});
  assign sum = 20'((add_rows[0] + add_rows[1]) >> 14);

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_out <= '0;
    else if (bypass)
      link_out <= {addend_swap, addend};
    else
      link_out <= {product_swap, sum};
  end

endmodule
