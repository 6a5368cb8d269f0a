// Barrett reduction of the 64-bit product x modulo p in four stages, with mu = floor(2^64 / p).
// The quotient q3 = ((x >> 30) * mu) >> 34 is at most two below floor(x / p), so r = x - q3 * p
// is below 3p and is formed modulo 2^34. The reduced term is the first of r - 2p, r - p and r that
// is not negative. The term minus p goes on beside it, so the accumulator needs no subtraction.

module bcu_tile_barrett (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [63:0] product,
  input  logic [31:0] modulus,
  input  logic [33:0] mu,
  output logic [31:0] term,
  output logic [31:0] term_minus_modulus
);

  logic stage_clk;

  bcu_clock_gate stage_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // Stage 8: quotient partial products in carry-save form
  logic [33:0][67:0] quotient_partial;
  logic [67:0]       quotient_tree_sum;
  logic [67:0]       quotient_tree_carry;
  logic [67:0]       quotient_sum;
  logic [67:0]       quotient_carry;
  logic [33:0]       product_low;

  for (genvar i = 0; i < 34; i++) begin : quotient_row
    assign quotient_partial[i] = {34'b0, mu & {34{product[30+i]}}} << i;
  end

  bcu_tile_csa_tree #(
    .ROWS (34),
    .WIDTH(68)
  ) quotient_tree (
    .rows (quotient_partial),
    .sum  (quotient_tree_sum),
    .carry(quotient_tree_carry)
  );

  always_ff @(posedge stage_clk) begin
    quotient_sum <= quotient_tree_sum;
    quotient_carry <= quotient_tree_carry;
    product_low <= product[33:0];
  end

  // Stage 9: quotient q3, the upper half of the sum
  logic        quotient_low_carry;
  logic [33:0] quotient_next;
  logic [33:0] quotient;
  logic [33:0] remainder_low;

  bcu_tile_carry #(
    .WIDTH(34)
  ) quotient_low_adder (
    .a        (quotient_sum[33:0]),
    .b        (quotient_carry[33:0]),
    .carry_out(quotient_low_carry)
  );

  bcu_tile_adder #(
    .WIDTH(34)
  ) quotient_high_adder (
    .a       (quotient_sum[67:34]),
    .b       (quotient_carry[67:34]),
    .carry_in(quotient_low_carry),
    .sum     (quotient_next)
  );

  always_ff @(posedge stage_clk) begin
    quotient <= quotient_next;
    remainder_low <= product_low;
  end

  // Stage 10: x - q3 * p modulo 2^34, with -p taken as ~p + 1
  logic [33:0]       modulus_inverted;
  logic [35:0][33:0] remainder_partial;
  logic [33:0]       remainder_tree_sum;
  logic [33:0]       remainder_tree_carry;
  logic [33:0]       remainder_sum;
  logic [33:0]       remainder_carry;

  assign modulus_inverted = {2'b11, ~modulus};

  for (genvar i = 0; i < 34; i++) begin : remainder_row
    assign remainder_partial[i] = (modulus_inverted & {34{quotient[i]}}) << i;
  end

  assign remainder_partial[34] = quotient;
  assign remainder_partial[35] = remainder_low;

  bcu_tile_csa_tree #(
    .ROWS (36),
    .WIDTH(34)
  ) remainder_tree (
    .rows (remainder_partial),
    .sum  (remainder_tree_sum),
    .carry(remainder_tree_carry)
  );

  always_ff @(posedge stage_clk) begin
    remainder_sum <= remainder_tree_sum;
    remainder_carry <= remainder_tree_carry;
  end

  // Stage 11: r, r - p, r - 2p and r - 3p in parallel
  logic [33:0] twice_modulus_inverted;
  logic [32:0] less_one_sum;
  logic [32:0] less_one_carry;
  logic [33:0] less_two_sum;
  logic [33:0] less_two_carry;
  logic [31:0] less_three_sum;
  logic [31:0] less_three_carry;
  logic [31:0] remainder;
  logic [31:0] less_one;
  logic        less_one_upper_carry;
  logic        less_one_negative;
  logic [31:0] less_two;
  logic        less_two_upper_carry;
  logic        less_two_negative;
  logic [31:0] less_three;

  assign twice_modulus_inverted = {1'b1, ~modulus, 1'b1};

  // r - p is read only when r < 2p, so 33 bits hold it with its sign. The free low bit of each
  // carry row adds the one that its negation needs.
  assign less_one_sum = remainder_sum[32:0] ^ remainder_carry[32:0] ^ modulus_inverted[32:0];
  assign less_one_carry = {(remainder_sum[31:0] & remainder_carry[31:0]) | (remainder_sum[31:0] & modulus_inverted[31:0]) | (remainder_carry[31:0] & modulus_inverted[31:0]), 1'b1};
  assign less_two_sum = remainder_sum ^ remainder_carry ^ twice_modulus_inverted;
  assign less_two_carry = {(remainder_sum[32:0] & remainder_carry[32:0]) | (remainder_sum[32:0] & twice_modulus_inverted[32:0]) | (remainder_carry[32:0] & twice_modulus_inverted[32:0]), 1'b1};
  assign less_three_sum = less_one_sum[31:0] ^ less_one_carry[31:0] ^ twice_modulus_inverted[31:0];
  assign less_three_carry = {(less_one_sum[30:0] & less_one_carry[30:0]) | (less_one_sum[30:0] & twice_modulus_inverted[30:0]) | (less_one_carry[30:0] & twice_modulus_inverted[30:0]), 1'b1};

  bcu_tile_adder #(
    .WIDTH(32)
  ) remainder_adder (
    .a       (remainder_sum[31:0]),
    .b       (remainder_carry[31:0]),
    .carry_in(1'b0),
    .sum     (remainder)
  );

  bcu_tile_adder #(
    .WIDTH(32)
  ) less_one_adder (
    .a       (less_one_sum[31:0]),
    .b       (less_one_carry[31:0]),
    .carry_in(1'b0),
    .sum     (less_one)
  );

  // Signs from carry trees of their own, ahead of the sums
  bcu_tile_carry #(
    .WIDTH(32)
  ) less_one_sign_carry (
    .a        (less_one_sum[31:0]),
    .b        (less_one_carry[31:0]),
    .carry_out(less_one_upper_carry)
  );

  assign less_one_negative = less_one_sum[32] ^ less_one_carry[32] ^ less_one_upper_carry;

  bcu_tile_adder #(
    .WIDTH(32)
  ) less_two_adder (
    .a       (less_two_sum[31:0]),
    .b       (less_two_carry[31:0]),
    .carry_in(1'b0),
    .sum     (less_two)
  );

  bcu_tile_carry #(
    .WIDTH(33)
  ) less_two_sign_carry (
    .a        (less_two_sum[32:0]),
    .b        (less_two_carry[32:0]),
    .carry_out(less_two_upper_carry)
  );

  assign less_two_negative = less_two_sum[33] ^ less_two_carry[33] ^ less_two_upper_carry;

  bcu_tile_adder #(
    .WIDTH(32)
  ) less_three_adder (
    .a       (less_three_sum),
    .b       (less_three_carry),
    .carry_in(1'b0),
    .sum     (less_three)
  );

  // Correction by the signs of r - 2p and r - p
  logic [31:0] term_next;
  logic [31:0] term_minus_modulus_next;

  always_comb begin
    if (!less_two_negative) begin
      term_next = less_two;
      term_minus_modulus_next = less_three;
    end else if (!less_one_negative) begin
      term_next = less_one;
      term_minus_modulus_next = less_two;
    end else begin
      term_next = remainder;
      term_minus_modulus_next = less_one;
    end
  end

  always_ff @(posedge stage_clk) begin
    term <= term_next;
    term_minus_modulus <= term_minus_modulus_next;
  end

endmodule
