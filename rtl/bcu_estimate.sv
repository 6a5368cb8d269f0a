// Estimate of v, the multiple of Q that each tile removes
//
// Each term adds floor(y * R[j] / 2^24) into a 48-bit sum, with R[j] read from the reciprocal table.
// The first multiply stage reduces all 34 partial products to carry-save form and the second adds the
// two rows, so the product is exact above bit 24. v is bits 44 to 40 of the sum after the last term.
// It then waits in four delay registers, so that the broadcast brings it to the tiles in the very cycle
// they use it.

module bcu_estimate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [4:0]       limb,
  input  logic [34*32-1:0] recip_table,
  input  logic [31:0]      residue,
  input  logic             first,
  input  logic             last,
  output logic [4:0]       v_value,
  output logic             v_valid,
  output logic             busy
);

  logic [4:3]  first_flag;
  logic [10:3] last_flag;
  logic        gated_clk;

  bcu_clock_gate gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Stage 2: reciprocal of the limb
  logic [33:0] recip;

  always_ff @(posedge gated_clk) begin
    recip <= recip_table[34*limb +: 34];
  end

  // Stage 3: carry-save product
  logic [33:0][65:0] partial;
  logic [65:0]       tree_sum;
  logic [65:0]       tree_carry;
  logic [65:0]       product_sum;
  logic [65:0]       product_carry;

  for (genvar j = 0; j < 34; j++) begin : partial_row
    assign partial[j] = {34'b0, residue & {32{recip[j]}}} << j;
  end

  bcu_tile_csa_tree #(
    .ROWS (34),
    .WIDTH(66)
  ) tree (
    .rows (partial),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge gated_clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  // Stage 4: term, floor(y * R / 2^24), where the low 24 bits of the product only carry into it
  logic        low_carry;
  logic [41:0] term_next;
  logic [41:0] term;

  bcu_tile_carry #(
    .WIDTH(24)
  ) low_carry_tree (
    .a        (product_sum[23:0]),
    .b        (product_carry[23:0]),
    .carry_out(low_carry)
  );

  bcu_tile_adder #(
    .WIDTH(42)
  ) term_adder (
    .a       (product_sum[65:24]),
    .b       (product_carry[65:24]),
    .carry_in(low_carry),
    .sum     (term_next)
  );

  always_ff @(posedge gated_clk) begin
    term <= term_next;
  end

  // Stage 5: sum over the limbs. Bits above 44 never reach v, so the 48-bit sum stops at bit 44.
  logic [44:0] sum;
  logic [44:0] sum_next;

  bcu_tile_adder #(
    .WIDTH(45)
  ) sum_adder (
    .a       (first_flag[4] ? 45'b0 : sum),
    .b       ({3'b0, term}),
    .carry_in(1'b0),
    .sum     (sum_next)
  );

  always_ff @(posedge gated_clk) begin
    sum <= sum_next;
  end

  // Stages 6 to 10: v register and four delay registers
  logic [10:6][4:0] v_delay;

  always_ff @(posedge gated_clk) begin
    v_delay[6] <= sum[44:40];
    for (int stage = 7; stage <= 10; stage++) begin
      v_delay[stage] <= v_delay[stage-1];
    end
  end

  assign v_value = v_delay[10];

  // Flags of each stage

  // Kept apart from the broadcast flags of the same stage, which synthesis would otherwise merge
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_flag <= '0;
      last_flag <= '0;
    end else if (advance) begin
      first_flag <= {first_flag[3], first};
      last_flag <= {last_flag[9:3], last};
    end
  end

  assign v_valid = last_flag[10];
  assign busy = |last_flag;

endmodule
