// Root register of the term broadcast, in the middle of the spine

module bcu_broadcast_root #(
  parameter int NUM_TILES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic [31:0]            residue_in,
  input  logic [32*NUM_TILES-1:0] factor_in,
  input  logic                   first_in,
  input  logic                   last_in,
  output logic [31:0]            residue,
  output logic [32*NUM_TILES-1:0] factor,
  output logic                   first,
  output logic                   last
);

  logic gated_clk;

  bcu_clock_gate gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Stage 2
  always_ff @(posedge gated_clk) begin
    residue <= residue_in;
    factor <= factor_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      last <= 1'b0;
    end else if (advance) begin
      first <= first_in;
      last <= last_in;
    end
  end

endmodule
