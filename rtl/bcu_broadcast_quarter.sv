// Broadcast registers at one quarter point of the spine

module bcu_broadcast_quarter #(
  parameter int TILES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [31:0]        residue_in,
  input  logic [32*TILES-1:0] factor_in,
  input  logic               first_in,
  input  logic               last_in,
  input  logic [4:0]         v_value_in,
  input  logic               v_valid_in,
  output logic [31:0]        residue,
  output logic [32*TILES-1:0] factor,
  output logic               first,
  output logic               last,
  output logic [4:0]         v_value,
  output logic               v_valid
);

  logic gated_clk;

  bcu_clock_gate gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Every quarter keeps its own copy of the shared signals, which synthesis would otherwise merge

  // Stage 3: term
  (* keep *)
  always_ff @(posedge gated_clk) begin
    residue <= residue_in;
  end

  always_ff @(posedge gated_clk) begin
    factor <= factor_in;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      last <= 1'b0;
    end else if (advance) begin
      first <= first_in;
      last <= last_in;
    end
  end

  // Stage 11: v
  (* keep *)
  always_ff @(posedge gated_clk) begin
    v_value <= v_value_in;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else if (advance) begin
      v_valid <= v_valid_in;
    end
  end

endmodule
