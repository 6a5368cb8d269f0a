// Carry-save reduction of a stack of rows to a sum and a carry row, modulo 2^WIDTH

module bcu_tile_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level adds its rows in groups of three, so n rows become n - n / 3
  function automatic int rows_at(int level);
    int count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int base_at(int level);
    int base = 0;
    for (int i = 0; i < level; i++) begin
      base = base + rows_at(i);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = base_at(LEVELS) + 2;

  logic [NODES-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = rows_at(level);
    localparam int BASE = base_at(level);
    localparam int NEXT = base_at(level + 1);
    localparam int GROUPS = COUNT / 3;

    // Full adders
    for (genvar group = 0; group < GROUPS; group++) begin : adder
      localparam int FIRST = BASE + 3 * group;
      localparam int RESULT = NEXT + 2 * group;
      assign node[RESULT] = node[FIRST] ^ node[FIRST+1] ^ node[FIRST+2];
      assign node[RESULT+1] = ((node[FIRST] & node[FIRST+1]) | (node[FIRST] & node[FIRST+2]) | (node[FIRST+1] & node[FIRST+2])) << 1;
    end

    // Rows left over
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : pass
      assign node[NEXT+2*GROUPS+row-3*GROUPS] = node[BASE+row];
    end
  end

  assign sum = node[NODES-2];
  assign carry = node[NODES-1];

endmodule
