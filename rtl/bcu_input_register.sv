// Register of the accepted input beat, written to a macro in the next cycle

module bcu_input_register (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         accept,
  input  logic [255:0] in_data,
  output logic [255:0] write_data
);

  logic gated_clk;

  bcu_clock_gate gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    write_data <= in_data;
  end

endmodule
