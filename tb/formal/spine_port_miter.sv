// Tile 7's path from the core reset and the stall request to its result, once with bcu_spine_port and once
// with bcu_spine_port_changed beside a second tile. Both copies start from zeros and take the same inputs,
// so a failed assertion is an input sequence after which the two results differ.

module spine_port_miter (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         stall_request,
  input  logic         first_in,
  input  logic         last_in,
  input  logic [31:0]  residue_in,
  input  logic [511:0] factor_in,
  input  logic [4:0]   v_value_in,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data
);

  localparam int NUM_TILES  = 16;
  localparam int NUM_GROUPS = 6;
  localparam int TILE       = 7;

  // Tile 7 is in column 7 of the south row, served by quarter point 3 with columns 6 and 7
  localparam int GROUP = 1 + 3;

  // Functional mode, with test_mode left free
  logic scan_en;

  assign scan_en = 1'b0;

  // Reset and stall trees
  logic                  reset_sync_n;
  logic [NUM_TILES-1:0]  tile_rst_n;
  logic [NUM_GROUPS-1:0] group_rst_n;
  logic [NUM_TILES-1:0]  tile_stall;
  logic [NUM_GROUPS-1:0] advance;

  bcu_reset_sync core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset_n  (reset_sync_n)
  );

  bcu_reset_tree #(
    .NUM_TILES (NUM_TILES),
    .NUM_GROUPS(NUM_GROUPS)
  ) reset_tree (
    .clk         (clk),
    .reset_sync_n(reset_sync_n),
    .tile_rst_n  (tile_rst_n),
    .group_rst_n (group_rst_n)
  );

  bcu_stall_tree #(
    .NUM_TILES (NUM_TILES),
    .NUM_GROUPS(NUM_GROUPS)
  ) stall_tree (
    .clk          (clk),
    .rst_n        (group_rst_n[5]),
    .stall_request(stall_request),
    .tile_stall   (tile_stall),
    .advance      (advance)
  );

  // Broadcast root and estimate flags
  logic [31:0]  root_residue;
  logic [511:0] root_factor;
  logic         root_first;
  logic         root_last;
  logic         root_v_valid;

  bcu_broadcast_root #(
    .NUM_TILES(NUM_TILES)
  ) root (
    .clk       (clk),
    .rst_n     (group_rst_n[0]),
    .scan_en   (scan_en),
    .advance   (advance[0]),
    .residue_in(residue_in),
    .factor_in (factor_in),
    .first_in  (first_in),
    .last_in   (last_in),
    .residue   (root_residue),
    .factor    (root_factor),
    .first     (root_first),
    .last      (root_last)
  );

  // The estimate's value is replaced by a free input, since only its valid flag sets the timing
  bcu_estimate estimate (
    .clk        (clk),
    .rst_n      (group_rst_n[0]),
    .scan_en    (scan_en),
    .advance    (advance[0]),
    .limb       (5'd0),
    .recip_table('0),
    .residue    (root_residue),
    .first      (root_first),
    .last       (root_last),
    .v_value    (),
    .v_valid    (root_v_valid),
    .busy       ()
  );

  // Quarter point 3
  logic [31:0]  quarter_residue;
  logic [127:0] quarter_factor;
  logic         quarter_first;
  logic         quarter_last;
  logic [4:0]   quarter_v_value;
  logic         quarter_v_valid;

  bcu_broadcast_quarter #(
    .TILES(4)
  ) quarter (
    .clk       (clk),
    .rst_n     (group_rst_n[GROUP]),
    .scan_en   (scan_en),
    .advance   (advance[GROUP]),
    .residue_in(root_residue),
    .factor_in ({root_factor[32*8 +: 64], root_factor[32*6 +: 64]}),
    .first_in  (root_first),
    .last_in   (root_last),
    .v_value_in(v_value_in),
    .v_valid_in(root_v_valid),
    .residue   (quarter_residue),
    .factor    (quarter_factor),
    .first     (quarter_first),
    .last      (quarter_last),
    .v_value   (quarter_v_value),
    .v_valid   (quarter_v_valid)
  );

  // Spine port and tile, as built
  logic [31:0] original_residue;
  logic [31:0] original_factor;
  logic        original_first;
  logic        original_last;
  logic [4:0]  original_v_value;
  logic        original_v_valid;
  logic [31:0] original_result;

  bcu_spine_port original_port (
    .clk         (clk),
    .rst_n       (group_rst_n[GROUP]),
    .scan_en     (scan_en),
    .advance     (advance[GROUP]),
    .residue_in  (quarter_residue),
    .factor_in   (quarter_factor[63:32]),
    .first_in    (quarter_first),
    .last_in     (quarter_last),
    .v_value_in  (quarter_v_value),
    .v_valid_in  (quarter_v_valid),
    .tile_result (original_result),
    .term_residue(original_residue),
    .term_factor (original_factor),
    .term_first  (original_first),
    .term_last   (original_last),
    .v_value     (original_v_value),
    .v_valid     (original_v_valid),
    .result      ()
  );

  bcu_tile original_tile (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (tile_rst_n[TILE]),
    .ring_rst_n    (ring_rst_n),
    .term_residue  (original_residue),
    .term_factor   (original_factor),
    .term_first    (original_first),
    .term_last     (original_last),
    .v_value       (original_v_value),
    .v_valid       (original_v_valid),
    .stall         (tile_stall[TILE]),
    .result        (original_result),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // Spine port with the change, and its own tile
  logic [31:0] changed_residue;
  logic [31:0] changed_factor;
  logic        changed_first;
  logic        changed_last;
  logic [4:0]  changed_v_value;
  logic        changed_v_valid;
  logic [31:0] changed_result;

  bcu_spine_port_changed changed_port (
    .clk         (clk),
    .rst_n       (group_rst_n[GROUP]),
    .scan_en     (scan_en),
    .advance     (advance[GROUP]),
    .residue_in  (quarter_residue),
    .factor_in   (quarter_factor[63:32]),
    .first_in    (quarter_first),
    .last_in     (quarter_last),
    .v_value_in  (quarter_v_value),
    .v_valid_in  (quarter_v_valid),
    .tile_result (changed_result),
    .term_residue(changed_residue),
    .term_factor (changed_factor),
    .term_first  (changed_first),
    .term_last   (changed_last),
    .v_value     (changed_v_value),
    .v_valid     (changed_v_valid),
    .result      ()
  );

  bcu_tile changed_tile (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (tile_rst_n[TILE]),
    .ring_rst_n    (ring_rst_n),
    .term_residue  (changed_residue),
    .term_factor   (changed_factor),
    .term_first    (changed_first),
    .term_last     (changed_last),
    .v_value       (changed_v_value),
    .v_valid       (changed_v_valid),
    .stall         (tile_stall[TILE]),
    .result        (changed_result),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // First core reset, 16 cycles long
  logic [4:0] age = 5'd0;

  always_ff @(posedge clk) begin
    if (age != 5'd16) begin
      age <= age + 5'd1;
    end
  end

  always_comb begin
    if (age != 5'd16) begin
      assume (!rst_n);
    end
  end

  // Both results in every cycle, valid or not
  always_comb begin
    assert (original_result == changed_result);
  end

  // The two accumulators take the same terms, so they never differ. Stating it lets the prover close in
  // about 20 s instead of more than three minutes.
  always_comb begin
    assert (original_tile.accumulate.accumulator == changed_tile.accumulate.accumulator);
  end

endmodule
