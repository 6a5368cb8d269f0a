// Entry node of the control ring, holding the reciprocal table and the job register
//
// The node serves frames with hop 0 and passes the others on with the hop decreased. It also checks every
// write to a datapath register, its own or a tile's, as it enters the ring. The write is passed only while
// run and the synchronized acknowledge are both 0 and no CTRL write is on its way round the ring. Otherwise
// it becomes an error response that the tiles pass unchanged. A frame is taken only while the ring reset
// synchronizer's output is high, which falls with ring_rst_n, two ring_clk edges ahead of the node's own reset.

module bcu_ring_entry #(
  parameter int NUM_TILES = 16
) (
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             reset_sync_n,
  input  logic             scan_en,
  input  logic             ring_in_valid,
  input  logic [47:0]      ring_in_data,
  input  logic             run,
  input  logic             ack_sync,
  input  logic             const_error_sync,
  input  logic             ctrl_returned,
  output logic             frame_valid,
  output logic [47:0]      frame,
  output logic [34*32-1:0] recip_table,
  output logic [4:0]       last_limb,
  output logic             constant_set
);

  // Bits to hold every value up to the argument
  function automatic int bits_for(int value);
    int bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam logic [4:0] RETURN_HOP = 5'(NUM_TILES + 1);
  localparam int PENDING_WIDTH = bits_for(NUM_TILES + 2);

  // Fields of the incoming frame
  logic       is_write;
  logic       is_response;
  logic [4:0] hop;
  logic [7:0] address;
  logic [31:0] data;

  assign is_write = ring_in_data[47];
  assign is_response = ring_in_data[46];
  assign hop = ring_in_data[44:40];
  assign address = ring_in_data[39:32];
  assign data = ring_in_data[31:0];

  // Request decode
  logic                     request;
  logic                     take;
  logic                     tile_hop;
  logic                     ctrl_write;
  logic [PENDING_WIDTH-1:0] ctrl_pending;
  logic                     writes_allowed;
  logic                     known;
  logic                     writable;
  logic                     local_write;
  logic                     refused_tile_write;
  logic                     take_error;

  assign request = ring_in_valid & ~is_response;
  assign take = request && hop == '0;
  assign tile_hop = hop != '0 && hop < RETURN_HOP;
  assign ctrl_write = request && is_write && hop == RETURN_HOP;
  assign writes_allowed = ~run & ~ack_sync && ctrl_pending == '0;
  assign known = address <= 8'h41;
  assign writable = address <= 8'h40;
  assign local_write = take & is_write & writable & writes_allowed;
  assign refused_tile_write = request & is_write & tile_hop & ~writes_allowed;
  assign take_error = ~known | (is_write & ~local_write);

  // Held off from the fall of ring_rst_n. The asynchronous term reaches only the valid flop and the write gates,
  // each sampling it once, so that a fall close to an edge cannot leave a frame valid with half its fields
  // decoded as taken.
  logic frame_entered;
  logic write_entered;

  assign frame_entered = ring_in_valid & reset_sync_n;
  assign write_entered = local_write & reset_sync_n;

  // CTRL writes on the ring, at most one for each node
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ctrl_pending <= '0;
    end else begin
      ctrl_pending <= ctrl_pending + PENDING_WIDTH'(ctrl_write) - PENDING_WIDTH'(ctrl_returned);
    end
  end

  // Reciprocal table
  logic [31:0] recip_low  [32];
  logic [1:0]  recip_high [32];

  for (genvar j = 0; j < 32; j++) begin : recip
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low;
    logic [1:0]  high;

    // Configuration has no reset, and its gates open only for a write that hits it, never in reset
    bcu_clock_gate low_gate (
      .clk        (ring_clk),
      .enable     (rst_n && write_entered && address == 8'(j)),
      .test_enable(scan_en),
      .gated_clk  (low_clk)
    );

    bcu_clock_gate high_gate (
      .clk        (ring_clk),
      .enable     (rst_n && write_entered && address == 8'(32 + j)),
      .test_enable(scan_en),
      .gated_clk  (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= data;
    end

    always_ff @(posedge high_clk) begin
      high <= data[1:0];
    end

    assign recip_low[j] = low;
    assign recip_high[j] = high;
    assign recip_table[34*j +: 34] = {high, low};
  end

  // Job register
  logic job_clk;

  bcu_clock_gate job_gate (
    .clk        (ring_clk),
    .enable     (rst_n && write_entered && address == 8'h40),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk) begin
    last_limb <= data[4:0];
    constant_set <= data[8];
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    if (address[7:5] == 3'd0) begin
      read_data = recip_low[address[4:0]];
    end else if (address[7:5] == 3'd1) begin
      read_data = {30'b0, recip_high[address[4:0]]};
    end else if (address == 8'h40) begin
      read_data = {23'b0, constant_set, 3'b0, last_limb};
    end else if (address == 8'h41) begin
      read_data = {30'b0, const_error_sync, ack_sync};
    end else begin
      read_data = '0;
    end
  end

  // Node register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= frame_entered;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      frame <= {is_write, 1'b1, take_error, hop, address, is_write ? data : read_data};
    end else if (refused_tile_write) begin
      frame <= {is_write, 1'b1, 1'b1, hop, address, data};
    end else if (request) begin
      frame <= {ring_in_data[47:45], hop - 5'd1, address, data};
    end else begin
      frame <= ring_in_data;
    end
  end

endmodule
