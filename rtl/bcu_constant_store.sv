// Constant store: CRT factors of tiles 0 to 7 in the low macro and 8 to 15 in the high macro

module bcu_constant_store (
  input  logic         clk,
  input  logic [1:0]   write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [511:0] factors
);

  for (genvar h = 0; h < 2; h++) begin : half
    bcu_sram_64x256 sram (
      .clk         (clk),
      .chip_enable (write_enable[h] | read_enable),
      .write_enable(write_enable[h]),
      .address     (write_enable[h] ? write_address : read_address),
      .write_data  (write_data),
      .read_data   (factors[256*h +: 256])
    );
  end

endmodule
