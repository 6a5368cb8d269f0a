// Stage 8 of bcu_tile_barrett and of bcu_tile_barrett_changed on the same product and mu. The assertion is
// that the changed quotient tree's sum and carry add up to two more than the original's, modulo 2^68.

module tile_quotient_tree_miter (
  input  logic        clk,
  input  logic [63:0] product,
  input  logic [31:0] modulus,
  input  logic [33:0] mu
);

  bcu_tile_barrett original (
    .clk               (clk),
    .enable            (1'b1),
    .scan_en           (1'b0),
    .product           (product),
    .modulus           (modulus),
    .mu                (mu),
    .term              (),
    .term_minus_modulus()
  );

  bcu_tile_barrett_changed changed (
    .clk               (clk),
    .enable            (1'b1),
    .scan_en           (1'b0),
    .product           (product),
    .modulus           (modulus),
    .mu                (mu),
    .term              (),
    .term_minus_modulus()
  );

  // Only the trees are compared, so the pipeline registers behind them drop out of the model
  logic [67:0] original_total;
  logic [67:0] changed_total;

  assign original_total = original.quotient_tree_sum + original.quotient_tree_carry;
  assign changed_total = changed.quotient_tree_sum + changed.quotient_tree_carry;

  always_comb begin
    assert (changed_total == original_total + 68'd2);
  end

endmodule
