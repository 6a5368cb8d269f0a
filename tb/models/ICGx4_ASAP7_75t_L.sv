// Behavioural model of the kit's ICGx4_ASAP7_75t_L clock gate, which behaves as the ICGx1

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L gate (.CLK, .ENA, .SE, .GCLK);

endmodule
