// Tile 7 as bcu_tile and as bcu_tile_changed, both behind the top's core reset path, stall tree and spine
// port. Every register starts from any value, the port reset is low for its first RESET_CYCLES cycles and
// high after that, so a failed assertion is a start state after which a reset flag of the changed tile
// does not reach the value that the reset gives.

module tile_reset_miter #(
  parameter int RESET_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        stall_request,
  input  logic        first_in,
  input  logic        last_in,
  input  logic [31:0] residue_in,
  input  logic [31:0] factor_in,
  input  logic [4:0]  v_value_in,
  input  logic        v_valid_in
);

  localparam int NUM_TILES  = 16;
  localparam int NUM_GROUPS = 6;
  localparam int TILE       = 7;
  localparam int GROUP      = 1 + 3;

  // Functional mode. The ring is left idle on the core clock, since no reset flag depends on it.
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

  // Spine port of tile 7, fed with free flags in place of quarter point 3
  logic [31:0] term_residue;
  logic [31:0] term_factor;
  logic        term_first;
  logic        term_last;
  logic [4:0]  v_value;
  logic        v_valid;
  logic [31:0] original_result;

  bcu_spine_port port (
    .clk         (clk),
    .rst_n       (group_rst_n[GROUP]),
    .scan_en     (scan_en),
    .advance     (advance[GROUP]),
    .residue_in  (residue_in),
    .factor_in   (factor_in),
    .first_in    (first_in),
    .last_in     (last_in),
    .v_value_in  (v_value_in),
    .v_valid_in  (v_valid_in),
    .tile_result (original_result),
    .term_residue(term_residue),
    .term_factor (term_factor),
    .term_first  (term_first),
    .term_last   (term_last),
    .v_value     (v_value),
    .v_valid     (v_valid),
    .result      ()
  );

  // The tile as built, and the changed tile on the same pins
  bcu_tile original_tile (
    .clk           (clk),
    .ring_clk      (clk),
    .rst_n         (tile_rst_n[TILE]),
    .ring_rst_n    (1'b1),
    .term_residue  (term_residue),
    .term_factor   (term_factor),
    .term_first    (term_first),
    .term_last     (term_last),
    .v_value       (v_value),
    .v_valid       (v_valid),
    .stall         (tile_stall[TILE]),
    .result        (original_result),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  bcu_tile_changed changed_tile (
    .clk           (clk),
    .ring_clk      (clk),
    .rst_n         (tile_rst_n[TILE]),
    .ring_rst_n    (1'b1),
    .term_residue  (term_residue),
    .term_factor   (term_factor),
    .term_first    (term_first),
    .term_last     (term_last),
    .v_value       (v_value),
    .v_valid       (v_valid),
    .stall         (tile_stall[TILE]),
    .result        (),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // One reset at the start, then none. test_mode keeps its first value.
  logic [5:0] age = 6'd0;
  logic       first_test_mode;

  always_ff @(posedge clk) begin
    if (age != 6'd63) begin
      age <= age + 6'd1;
    end
    if (age == 6'd0) begin
      first_test_mode <= test_mode;
    end
  end

  always_comb begin
    assume (rst_n == (age >= 6'(RESET_CYCLES)));
    if (age != 6'd0) begin
      assume (test_mode == first_test_mode);
    end
  end

  // From the first cycle after the tile's own reset, every register that the reset clears
  logic reset_over;

  assign reset_over = age >= 6'(RESET_CYCLES) && original_tile.core_reset_n;

  always_comb begin
    if (reset_over) begin
      assert (changed_tile.stall_q == original_tile.stall_q);
      assert (changed_tile.first_flag == original_tile.first_flag);
      assert (changed_tile.last_flag == original_tile.last_flag);
      assert (changed_tile.v_valid_q == original_tile.v_valid_q);
    end
  end

endmodule
