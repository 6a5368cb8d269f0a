// Spine registers beside one tile: its term and v pins and the capture of its result

module bcu_spine_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [31:0] residue_in,
  input  logic [31:0] factor_in,
  input  logic        first_in,
  input  logic        last_in,
  input  logic [4:0]  v_value_in,
  input  logic        v_valid_in,
  input  logic [31:0] tile_result,
  output logic [31:0] term_residue,
  output logic [31:0] term_factor,
  output logic        term_first,
  output logic        term_last,
  output logic [4:0]  v_value,
  output logic        v_valid,
  output logic [31:0] result
);

  logic gated_clk;

  bcu_clock_gate gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Every tile keeps its own copy of the shared signals, which synthesis would otherwise merge

  // Stage 4: term pins
  (* keep *)
  always_ff @(posedge gated_clk) begin
    term_residue <= residue_in;
  end

  always_ff @(posedge gated_clk) begin
    term_factor <= factor_in;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else if (advance) begin
      term_first <= first_in;
      term_last <= last_in;
    end
  end

  // Stage 12: v pins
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

  // Stage 15: result
  always_ff @(posedge gated_clk) begin
    result <= tile_result;
  end

endmodule
