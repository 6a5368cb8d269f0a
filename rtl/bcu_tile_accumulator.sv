// Modular accumulator, one reduced term a cycle. Both acc + t and acc + (t - p) are formed at once,
// and the carry out of the second selects. The first term of a coefficient loads t instead.

module bcu_tile_accumulator (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        first,
  input  logic [31:0] term,
  input  logic [31:0] term_minus_modulus,
  output logic [31:0] accumulator
);

  logic stage_clk;

  bcu_clock_gate stage_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // acc + t and acc + t - p
  logic [31:0] plain_sum;
  logic [31:0] reduced_sum;
  logic        reduced_carry;

  bcu_tile_adder #(
    .WIDTH(32)
  ) plain_adder (
    .a       (accumulator),
    .b       (term),
    .carry_in(1'b0),
    .sum     (plain_sum)
  );

  bcu_tile_adder #(
    .WIDTH(32)
  ) reduced_adder (
    .a       (accumulator),
    .b       (term_minus_modulus),
    .carry_in(1'b0),
    .sum     (reduced_sum)
  );

  // t - p comes modulo 2^32, so this carry is set exactly when acc + t >= p
  bcu_tile_carry #(
    .WIDTH(32)
  ) reduced_sign (
    .a        (accumulator),
    .b        (term_minus_modulus),
    .carry_out(reduced_carry)
  );

  // Stage 12
  always_ff @(posedge stage_clk) begin
    if (first) begin
      accumulator <= term;
    end else if (reduced_carry) begin
      accumulator <= reduced_sum;
    end else begin
      accumulator <= plain_sum;
    end
  end

endmodule
