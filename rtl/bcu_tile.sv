// Modular MAC tile of the base conversion. Each advancing core cycle takes one term (residue and CRT
// factor), reduces their product modulo the tile's prime and adds it into the accumulator. When v of the
// coefficient arrives, CORR[v] is subtracted into the result register. A registered stall freezes every
// core stage through its clock gates, and the ring node keeps the configuration on ring_clk.

module bcu_tile (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [31:0] term_residue,
  input  logic [31:0] term_factor,
  input  logic        term_first,
  input  logic        term_last,
  input  logic [4:0]  v_value,
  input  logic        v_valid,
  input  logic        stall,
  output logic [31:0] result,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Reset registers
  logic core_reset_n;
  logic ring_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Stall register
  logic stall_q;
  logic advance;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  assign advance = !stall_q;

  // Pin registers and term flags
  logic pin_clk;

  bcu_clock_gate pin_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (pin_clk)
  );

  // Stage 5: input register
  logic [31:0] residue;
  logic [31:0] factor;

  always_ff @(posedge pin_clk) begin
    residue <= term_residue;
    factor <= term_factor;
  end

  // Flags indexed by the cycle they belong to
  logic [11:5] first_flag;
  logic [12:5] last_flag;

  always_ff @(posedge pin_clk) begin
    if (!core_reset_n) begin
      first_flag <= '0;
      last_flag <= '0;
    end else begin
      first_flag <= {first_flag[10:5], term_first};
      last_flag <= {last_flag[11:5], term_last};
    end
  end

  // Stage 13: v register, decoded for the table read
  logic [31:0] v_select;
  logic        v_valid_q;

  always_ff @(posedge pin_clk) begin
    v_select <= 32'b1 << v_value;
  end

  always_ff @(posedge pin_clk) begin
    if (!core_reset_n) begin
      v_valid_q <= 1'b0;
    end else begin
      v_valid_q <= v_valid;
    end
  end

  // Configuration
  logic [31:0]       modulus;
  logic [33:0]       mu;
  logic [31:0][31:0] correction;

  bcu_tile_ring_node ring_node (
    .ring_clk    (ring_clk),
    .ring_reset_n(ring_reset_n),
    .scan_en     (scan_en),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .modulus     (modulus),
    .mu          (mu),
    .correction  (correction)
  );

  // Stages 6 and 7: product
  logic [63:0] product;

  bcu_tile_multiply multiply (
    .clk    (clk),
    .enable (advance),
    .scan_en(scan_en),
    .residue(residue),
    .factor (factor),
    .product(product)
  );

  // Stages 8 to 11: reduction
  logic [31:0] term;
  logic [31:0] term_minus_modulus;

  bcu_tile_barrett barrett (
    .clk               (clk),
    .enable            (advance),
    .scan_en           (scan_en),
    .product           (product),
    .modulus           (modulus),
    .mu                (mu),
    .term              (term),
    .term_minus_modulus(term_minus_modulus)
  );

  // Stage 12: accumulator
  logic [31:0] accumulator;

  bcu_tile_accumulator accumulate (
    .clk               (clk),
    .enable            (advance),
    .scan_en           (scan_en),
    .first             (first_flag[11]),
    .term              (term),
    .term_minus_modulus(term_minus_modulus),
    .accumulator       (accumulator)
  );

  // Stages 13 and 14: hold and correction
  bcu_tile_correction correct (
    .clk        (clk),
    .enable     (advance),
    .scan_en    (scan_en),
    .last       (last_flag[12]),
    .accumulator(accumulator),
    .v_valid    (v_valid_q),
    .v_select   (v_select),
    .modulus    (modulus),
    .correction (correction),
    .result     (result)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
