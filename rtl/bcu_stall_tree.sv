// Register tree of the output stall
//
// The stall request from the east edge reaches every tile's stall pin through one register and the
// tile's own stall register behind it. Each group of top logic has two registers at the same depth, so
// the tiles and every spine stage freeze in the same cycle, three cycles after a beat waits at the port.

module bcu_stall_tree #(
  parameter int NUM_TILES  = 16,
  parameter int NUM_GROUPS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall_request,
  output logic [NUM_TILES-1:0]  tile_stall,
  output logic [NUM_GROUPS-1:0] advance
);

  logic [NUM_GROUPS-1:0] group_stage1;
  logic [NUM_GROUPS-1:0] group_stall;

  // Every copy is kept, since synthesis would merge registers that share an input and one register
  // cannot reach the whole spine in a cycle.

  // Beside each tile, driving its stall pin
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_stall <= '0;
    end else begin
      tile_stall <= {NUM_TILES{stall_request}};
    end
  end

  // Two levels for each group of top logic
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_stage1 <= '0;
    end else begin
      group_stage1 <= {NUM_GROUPS{stall_request}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_stall <= '0;
    end else begin
      group_stall <= group_stage1;
    end
  end

  assign advance = ~group_stall;

endmodule
