// Kogge-Stone carry-propagate adder

// Kept as a module of its own through synthesis. Mapped flat with the rest of the tile, the prefix
// tree is rebuilt as a carry chain that only just meets the slowest path of the tile.
(* keep_hierarchy *)
module bcu_tile_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  assign half_sum = a ^ b;
  assign bit_generate = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] && carry_in};

  // Prefix tree, each level doubling the span of every group
  always_comb begin
    group_generate = bit_generate;
    group_propagate = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = WIDTH - 1; i > 0; i--) begin
        if (i >= (1 << level)) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
        end
      end
    end
  end

  assign sum = half_sum ^ {group_generate[WIDTH-2:0], carry_in};

endmodule
