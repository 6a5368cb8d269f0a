// Carry out of an unsigned add, from a prefix tree of group generates

// Kept as a module of its own through synthesis. Mapped flat with the rest of the tile, the prefix
// tree is rebuilt as a carry chain that only just meets the slowest path of the tile.
(* keep_hierarchy *)
module bcu_tile_carry #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             carry_out
);

  function automatic int level_count();
    int levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  assign bit_generate = a & b;
  assign bit_propagate = a ^ b;

  // Prefix tree, each level doubling the span of every group
  always_comb begin
    group_generate = bit_generate;
    group_propagate = bit_propagate;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = WIDTH - 1; i > 0; i--) begin
        if (i >= (1 << level)) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
        end
      end
    end
  end

  assign carry_out = group_generate[WIDTH-1];

endmodule
