// Output pipeline along the spine to the east edge, with the valid of each beat

module bcu_output_pipeline #(
  parameter int NUM_TILES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic [32*NUM_TILES-1:0] result,
  input  logic                    v_valid,
  output logic [32*NUM_TILES-1:0] beat,
  output logic                    beat_valid,
  output logic                    busy
);

  logic gated_clk;

  bcu_clock_gate gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Stage 16
  always_ff @(posedge gated_clk) begin
    beat <= result;
  end

  // Valid of the beat in stages 11 to 16, following v from the root. The tiles carry no valid.
  logic [16:11] valid_flag;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_flag <= '0;
    end else if (advance) begin
      valid_flag <= {valid_flag[15:11], v_valid};
    end
  end

  assign beat_valid = valid_flag[16];
  assign busy = |valid_flag;

endmodule
