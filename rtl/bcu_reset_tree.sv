// Register tree of the synchronized reset of one clock domain

module bcu_reset_tree #(
  parameter int NUM_TILES  = 16,
  parameter int NUM_GROUPS = 1
) (
  input  logic                  clk,
  input  logic                  reset_sync_n,
  output logic [NUM_TILES-1:0]  tile_rst_n,
  output logic [NUM_GROUPS-1:0] group_rst_n
);

  logic [NUM_GROUPS-1:0] group_stage1;

  // Every copy is kept, since synthesis would merge registers that share an input and one register
  // cannot reach the whole spine in a cycle.

  // Level 1 beside each tile and each group of top logic
  (* keep *)
  always_ff @(posedge clk) begin
    tile_rst_n <= {NUM_TILES{reset_sync_n}};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    group_stage1 <= {NUM_GROUPS{reset_sync_n}};
  end

  // Level 2 at the depth of the reset register inside each tile
  (* keep *)
  always_ff @(posedge clk) begin
    group_rst_n <= group_stage1;
  end

endmodule
