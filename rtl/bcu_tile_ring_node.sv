// Ring node of the tile with its configuration registers: MODULUS, MU_LO, MU_HI and the 32 CORR words.
// A frame whose hop count is zero is taken and returned as a response, and any other request passes with
// its hop count decreased. The registers have no reset, and each has its own clock gate that opens only
// for a write that hits it, so a ring reset leaves them as they are.

module bcu_tile_ring_node (
  input  logic              ring_clk,
  input  logic              ring_reset_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [47:0]       in_data,
  output logic              out_valid,
  output logic [47:0]       out_data,
  output logic [31:0]       modulus,
  output logic [33:0]       mu,
  output logic [31:0][31:0] correction
);

  // Frame fields
  logic        write;
  logic        response;
  logic [4:0]  hop;
  logic [7:0]  address;
  logic [4:0]  word_index;
  logic [31:0] data;

  assign write = in_data[47];
  assign response = in_data[46];
  assign hop = in_data[44:40];
  assign address = in_data[39:32];
  assign word_index = in_data[36:32];
  assign data = in_data[31:0];

  // Address decode
  logic take;
  logic write_take;
  logic modulus_hit;
  logic mu_low_hit;
  logic mu_high_hit;
  logic correction_hit;
  logic known;

  assign take = in_valid && !response && hop == 5'd0;
  assign write_take = take && write && ring_reset_n;
  assign modulus_hit = address == 8'h00;
  assign mu_low_hit = address == 8'h01;
  assign mu_high_hit = address == 8'h02;
  assign correction_hit = address[7:5] == 3'b001;
  assign known = modulus_hit || mu_low_hit || mu_high_hit || correction_hit;

  // Configuration registers
  logic modulus_clk;
  logic mu_low_clk;
  logic mu_high_clk;

  bcu_clock_gate modulus_gate (
    .clk        (ring_clk),
    .enable     (write_take && modulus_hit),
    .test_enable(scan_en),
    .gated_clk  (modulus_clk)
  );

  bcu_clock_gate mu_low_gate (
    .clk        (ring_clk),
    .enable     (write_take && mu_low_hit),
    .test_enable(scan_en),
    .gated_clk  (mu_low_clk)
  );

  bcu_clock_gate mu_high_gate (
    .clk        (ring_clk),
    .enable     (write_take && mu_high_hit),
    .test_enable(scan_en),
    .gated_clk  (mu_high_clk)
  );

  always_ff @(posedge modulus_clk) begin
    modulus <= data;
  end

  logic [31:0] mu_low;
  logic [1:0]  mu_high;

  always_ff @(posedge mu_low_clk) begin
    mu_low <= data;
  end

  always_ff @(posedge mu_high_clk) begin
    mu_high <= data[1:0];
  end

  assign mu = {mu_high, mu_low};

  for (genvar v = 0; v < 32; v++) begin : correction_word
    logic        word_clk;
    logic [31:0] word;

    bcu_clock_gate word_gate (
      .clk        (ring_clk),
      .enable     (write_take && correction_hit && word_index == 5'(v)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= data;
    end

    assign correction[v] = word;
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    if (modulus_hit) begin
      read_data = modulus;
    end else if (mu_low_hit) begin
      read_data = mu_low;
    end else if (mu_high_hit) begin
      read_data = {30'b0, mu_high};
    end else begin
      read_data = correction[word_index];
    end
  end

  // Outgoing frame
  logic [47:0] frame_next;

  always_comb begin
    frame_next = in_data;
    if (take) begin
      frame_next[46] = 1'b1;
      frame_next[45] = !known;
      if (!write && known) begin
        frame_next[31:0] = read_data;
      end
    end else if (!response) begin
      frame_next[44:40] = hop - 5'd1;
    end
  end

  logic frame_clk;

  bcu_clock_gate frame_gate (
    .clk        (ring_clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge frame_clk) begin
    out_data <= frame_next;
  end

endmodule
