// Ping-pong limb buffer and its read register

module bcu_limb_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [1:0]   write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [1:0]   read_enable,
  input  logic [5:0]   read_address,
  input  logic         tag_bank,
  input  logic [2:0]   tag_lane,
  output logic [31:0]  residue
);

  logic [255:0] bank_data [2];

  // Banks
  for (genvar b = 0; b < 2; b++) begin : bank
    bcu_sram_64x256 sram (
      .clk         (clk),
      .chip_enable (write_enable[b] | read_enable[b]),
      .write_enable(write_enable[b]),
      .address     (write_enable[b] ? write_address : read_address),
      .write_data  (write_data),
      .read_data   (bank_data[b])
    );
  end

  // Stage 1: lane of the coefficient
  logic gated_clk;

  bcu_clock_gate gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    residue <= bank_data[tag_bank][32*tag_lane +: 32];
  end

endmodule
