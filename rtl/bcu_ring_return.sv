// Return node of the control ring, holding CTRL.run
//
// A CTRL write takes effect here, after the frame has passed the last tile, so every configuration write
// sent before it has landed. It changes run only while run equals the synchronized acknowledge, so each
// phase of the handshake completes before the next one starts.

module bcu_ring_return (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        reset_sync_n,
  input  logic        frame_valid,
  input  logic [47:0] frame,
  input  logic        ack_sync,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        run,
  output logic        ctrl_returned
);

  // Fields of the frame from the last tile
  logic        is_write;
  logic        is_response;
  logic [4:0]  hop;
  logic [7:0]  address;
  logic [31:0] data;

  assign is_write = frame[47];
  assign is_response = frame[46];
  assign hop = frame[44:40];
  assign address = frame[39:32];
  assign data = frame[31:0];

  // Request decode
  logic request;
  logic take;
  logic ctrl_address;
  logic run_write;
  logic take_error;

  assign request = frame_valid & ~is_response;
  assign take = request && hop == '0;
  assign ctrl_address = address == 8'h00;
  assign run_write = take & is_write & ctrl_address & (run == ack_sync);
  assign take_error = ~ctrl_address | (is_write & ~run_write);
  assign ctrl_returned = take & is_write;

  // CTRL.run
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (run_write) begin
      run <= data[0];
    end
  end

  // Node register, driving the ring output
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= frame_valid;
    end
  end

  // A frame that reaches this node unserved addressed no node
  always_ff @(posedge ring_clk) begin
    if (take) begin
      ring_out_data <= {is_write, 1'b1, take_error, hop, address, is_write ? data : {30'b0, ack_sync, run}};
    end else if (request) begin
      ring_out_data <= {is_write, 1'b1, 1'b1, hop, address, data};
    end else begin
      ring_out_data <= frame;
    end
  end

  // The port closes at once with the synchronized reset, ahead of the register tree
  assign ring_out_valid = out_valid & reset_sync_n;

endmodule
