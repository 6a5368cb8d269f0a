// Final correction of a coefficient: the accumulator is held at its last term, CORR[v] is read when v
// arrives, and the result register takes (hold - CORR[v]) mod p. v comes decoded, so the table read is
// an AND-OR of the 32 words. Both differences are formed at once and the borrow of the first selects.

module bcu_tile_correction (
  input  logic              clk,
  input  logic              enable,
  input  logic              scan_en,
  input  logic              last,
  input  logic [31:0]       accumulator,
  input  logic              v_valid,
  input  logic [31:0]       v_select,
  input  logic [31:0]       modulus,
  input  logic [31:0][31:0] correction,
  output logic [31:0]       result
);

  logic hold_clk;
  logic result_clk;

  bcu_clock_gate hold_gate (
    .clk        (clk),
    .enable     (enable && last),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  bcu_clock_gate result_gate (
    .clk        (clk),
    .enable     (enable && v_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  // Stage 13: hold
  logic [31:0] hold;

  always_ff @(posedge hold_clk) begin
    hold <= accumulator;
  end

  // Table read
  logic [31:0][31:0] masked;
  logic [31:0][31:0] column;
  logic [31:0]       subtrahend;

  for (genvar v = 0; v < 32; v++) begin : table_word
    assign masked[v] = correction[v] & {32{v_select[v]}};
  end

  for (genvar b = 0; b < 32; b++) begin : table_bit
    for (genvar v = 0; v < 32; v++) begin : word
      assign column[b][v] = masked[v][b];
    end

    assign subtrahend[b] = !(|column[b]);
  end

  // hold - CORR[v] and hold - CORR[v] + p
  logic [31:0] difference;
  logic        no_borrow;
  logic [31:0] wrapped_sum;
  logic [31:0] wrapped_carry;
  logic [31:0] wrapped;

  bcu_tile_adder #(
    .WIDTH(32)
  ) difference_adder (
    .a       (hold),
    .b       (subtrahend),
    .carry_in(1'b1),
    .sum     (difference)
  );

  // A low bit of one in both operands brings in the carry of the negation
  bcu_tile_carry #(
    .WIDTH(33)
  ) difference_sign (
    .a        ({hold, 1'b1}),
    .b        ({subtrahend, 1'b1}),
    .carry_out(no_borrow)
  );

  // The free low bit of the carry row adds the one of the negation
  assign wrapped_sum = hold ^ subtrahend ^ modulus;
  assign wrapped_carry = {(hold[30:0] & subtrahend[30:0]) | (hold[30:0] & modulus[30:0]) | (subtrahend[30:0] & modulus[30:0]), 1'b1};

  bcu_tile_adder #(
    .WIDTH(32)
  ) wrapped_adder (
    .a       (wrapped_sum),
    .b       (wrapped_carry),
    .carry_in(1'b0),
    .sum     (wrapped)
  );

  // Stage 14: result
  always_ff @(posedge result_clk) begin
    if (no_borrow) begin
      result <= difference;
    end else begin
      result <= wrapped;
    end
  end

endmodule
