// Block-state update of the last tile, the W1 and W2 loops.
module dcf_block_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               last_tile,
  input  logic               first_load,          // tagged block enters the W1 loop
  input  logic               second_load,         // tagged block enters the W2 loop
  input  logic [9:0]         shadow_block_power,
  input  logic signed [19:0] s1,                  // s1[7]
  input  logic signed [19:0] q,                   // q[7]
  output logic signed [19:0] block_w1_previous,   // W1 one block behind block_w2
  output logic signed [19:0] block_w2
);

  logic update_clk;

  dcf_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (last_tile || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (update_clk)
  );

  // A8 RECODING
  // A8 is held as its five radix-4 digits (single, double, negate), so a
  // loop multiply is five multiplexed rows of the state and no recoding.
  logic [10:0] shadow_bits;
  logic [4:0]  shadow_single;
  logic [4:0]  shadow_double;
  logic [4:0]  shadow_negate;

  assign shadow_bits = {shadow_block_power, 1'b0};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      shadow_single[j] = shadow_bits[2*j+1] ^ shadow_bits[2*j];
      shadow_double[j] = (shadow_bits[2*j+2] & ~shadow_bits[2*j+1] & ~shadow_bits[2*j]) | (~shadow_bits[2*j+2] & shadow_bits[2*j+1] & shadow_bits[2*j]);
      shadow_negate[j] = shadow_bits[2*j+2];
    end
  end

  // CARRY-SAVE ADDER
  function automatic logic [1:0][28:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // A8 * STATE + ADDEND << 9 + RESIDUE
  // The addend goes in at bit 9, and the digits' negate bits fill the low
  // bits of the same row. The residue is the fraction that the previous
  // update dropped. Carrying it keeps the loop from settling on a non-zero
  // state under zero input, which plain rounding of the 9 fraction bits
  // does for A8 near 1. The seven rows are reduced in carry-save form, so
  // the loop holds a single carry chain.
  function automatic logic [28:0] multiply_add(input logic [4:0] single, input logic [4:0] double,
                                               input logic [4:0] negate, input logic [19:0] state,
                                               input logic [19:0] addend, input logic [8:0] residue);
    logic [21:0]      state_single;
    logic [21:0]      state_double;
    logic [21:0]      row;
    logic [8:0]       negate_bits;
    logic [6:0][28:0] rows;
    logic [3:0][28:0] level1;
    logic [1:0][28:0] level2;
    logic [1:0][28:0] level3;
    logic [1:0][28:0] level4;

    state_single = 22'($signed(state));
    state_double = state_single << 1;
    negate_bits = '0;
    for (int j = 0; j < 5; j++) begin
      row = single[j] ? state_single : (double[j] ? state_double : '0);
      row = row ^ {22{negate[j]}};
      rows[j] = 29'($signed(row)) << (2 * j);
      negate_bits[2*j] = negate[j];
    end
    rows[5] = {addend, negate_bits};
    rows[6] = 29'(residue);
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level2 = compress(level1[0], level1[1], level1[2]);
    level3 = compress(level2[0], level2[1], level1[3]);
    level4 = compress(level3[0], level3[1], rows[6]);
    return level4[0] + level4[1];
  endfunction

  // W1 LOOP
  logic [4:0]         first_single;
  logic [4:0]         first_double;
  logic [4:0]         first_negate;
  logic signed [19:0] block_w1;
  logic [8:0]         first_residue;
  logic [28:0]        first_sum;
  logic signed [19:0] s1_held;

  assign first_sum = multiply_add(first_single, first_double, first_negate, block_w1, s1, first_residue);

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      first_single <= '0;
      first_double <= '0;
      first_negate <= '0;
      block_w1 <= '0;
      first_residue <= '0;
      s1_held <= '0;
    end else begin
      if (first_load) begin
        first_single <= shadow_single;
        first_double <= shadow_double;
        first_negate <= shadow_negate;
      end
      block_w1 <= first_sum[28:9];
      first_residue <= first_sum[8:0];
      s1_held <= s1;
    end
  end

  // Z = Q[7] + 8 * P
  // P = (A8 * W1 + R1) >> 9 is taken as W1 - s1, modulo 2^20, so the loop above
  // drives no second product. The subtraction is an inverted row and +8.
  logic [1:0][28:0]   z_level1;
  logic [1:0][28:0]   z_level2;
  logic [19:0]        z_next;
  logic signed [19:0] z;

  assign z_level1 = compress(29'(q), 29'(block_w1) << 3, 29'(~s1_held) << 3);
  assign z_level2 = compress(z_level1[0], z_level1[1], 29'd8);
  assign z_next = 20'(z_level2[0] + z_level2[1]);

  always_ff @(posedge update_clk) begin
    if (!rst_n)
      z <= '0;
    else
      z <= z_next;
  end

  // W2 LOOP
  logic [4:0]         second_single;
  logic [4:0]         second_double;
  logic [4:0]         second_negate;
  logic [8:0]         second_residue;
  logic [28:0]        second_sum;

  assign second_sum = multiply_add(second_single, second_double, second_negate, block_w2, z, second_residue);

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      second_single <= '0;
      second_double <= '0;
      second_negate <= '0;
      block_w2 <= '0;
      second_residue <= '0;
    end else begin
      if (second_load) begin
        second_single <= shadow_single;
        second_double <= shadow_double;
        second_negate <= shadow_negate;
      end
      block_w2 <= second_sum[28:9];
      second_residue <= second_sum[8:0];
    end
  end

  // W1 DELAY
  logic signed [19:0] block_w1_delayed;

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      block_w1_delayed <= '0;
      block_w1_previous <= '0;
    end else begin
      block_w1_delayed <= block_w1;
      block_w1_previous <= block_w1_delayed;
    end
  end

endmodule
