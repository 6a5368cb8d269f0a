// Product of the term's residue and factor in two stages. The first reduces the 32 partial products
// to carry-save form, and the second adds the two rows into the 64-bit product.

module bcu_tile_multiply (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [31:0] residue,
  input  logic [31:0] factor,
  output logic [63:0] product
);

  logic stage_clk;

  bcu_clock_gate stage_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // Partial products
  logic [31:0][63:0] partial;

  for (genvar i = 0; i < 32; i++) begin : partial_row
    assign partial[i] = {32'b0, factor & {32{residue[i]}}} << i;
  end

  // Stage 6: carry-save product
  logic [63:0] tree_sum;
  logic [63:0] tree_carry;
  logic [63:0] product_sum;
  logic [63:0] product_carry;

  bcu_tile_csa_tree #(
    .ROWS (32),
    .WIDTH(64)
  ) tree (
    .rows (partial),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge stage_clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  // Stage 7: product
  logic [63:0] product_next;

  bcu_tile_adder #(
    .WIDTH(64)
  ) final_adder (
    .a       (product_sum),
    .b       (product_carry),
    .carry_in(1'b0),
    .sum     (product_next)
  );

  always_ff @(posedge stage_clk) begin
    product <= product_next;
  end

endmodule
