// Stage 11 of bcu_tile_barrett cut out at the remainder registers. The script makes remainder_sum and
// remainder_carry free inputs, so r is any sum modulo 2^34 below BOUND * p, in any carry-save split. The
// assertion is that the term and the term minus p are r mod p and r mod p - p modulo 2^32.

module tile_remainder_stage_miter #(
  parameter int BOUND = 3
) (
  input  logic        clk,
  input  logic [63:0] product,
  input  logic [31:0] modulus,
  input  logic [33:0] mu
);

  bcu_tile_barrett barrett (
    .clk               (clk),
    .enable            (1'b1),
    .scan_en           (1'b0),
    .product           (product),
    .modulus           (modulus),
    .mu                (mu),
    .term              (),
    .term_minus_modulus()
  );

  // Reference by r, r - p and r - 2p, compared and subtracted in full width. It is r mod p only where it
  // is below p, which the assertion requires too.
  logic [35:0] remainder;
  logic [35:0] bound;
  logic [35:0] once;
  logic [35:0] twice;
  logic [35:0] expected;
  logic        in_range;

  assign remainder = {2'b0, barrett.remainder_sum + barrett.remainder_carry};
  assign once = {4'b0, modulus};
  assign twice = {3'b0, modulus, 1'b0};
  assign in_range = modulus > 32'h4000_0000 && remainder < bound;

  always_comb begin
    bound = '0;
    for (int i = 0; i < BOUND; i++) begin
      bound = bound + once;
    end
  end

  always_comb begin
    if (remainder >= twice) begin
      expected = remainder - twice;
    end else if (remainder >= once) begin
      expected = remainder - once;
    end else begin
      expected = remainder;
    end
  end

  always_comb begin
    if (in_range) begin
      assert (expected < once && barrett.term_next == expected[31:0]
              && barrett.term_minus_modulus_next == expected[31:0] - modulus);
    end
  end

endmodule
