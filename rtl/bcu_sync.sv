// Two-flop synchronizer of one level signal

module bcu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= data_in;
  end

  // The reset acts on the second stage only, so that no gate sits in front of the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
