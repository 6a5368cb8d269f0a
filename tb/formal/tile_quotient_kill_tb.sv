// One term through bcu_tile and through bcu_tile_changed on the same pins, with v = 0 and CORR[0] = 0, so
// that each result is the tile's reduced term. The vector is given by plusargs, and the bench prints both
// results and whether they differ.

`timescale 1ns/1ps

module tile_quotient_kill_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [31:0] term_residue = '0;
  logic [31:0] term_factor = '0;
  logic        term_first = 1'b0;
  logic        term_last = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic [31:0] original_result;
  logic [31:0] changed_result;

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  bcu_tile original_tile (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .term_residue  (term_residue),
    .term_factor   (term_factor),
    .term_first    (term_first),
    .term_last     (term_last),
    .v_value       (5'd0),
    .v_valid       (1'b1),
    .stall         (1'b0),
    .result        (original_result),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  bcu_tile_changed changed_tile (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .term_residue  (term_residue),
    .term_factor   (term_factor),
    .term_first    (term_first),
    .term_last     (term_last),
    .v_value       (5'd0),
    .v_valid       (1'b1),
    .stall         (1'b0),
    .result        (changed_result),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // Write of a tile register at hop 0
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 1'b0, 5'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  longint unsigned modulus;
  longint unsigned residue;
  longint unsigned factor;
  logic [65:0]     mu;
  longint unsigned expected;

  initial begin
    if (!$value$plusargs("modulus=%d", modulus) || !$value$plusargs("residue=%d", residue)
        || !$value$plusargs("factor=%d", factor)) begin
      $display("FAIL tile_quotient_kill: +modulus, +residue and +factor are needed");
      $finish;
    end
    mu = (66'd1 << 64) / modulus;
    expected = (residue * factor) % modulus;

    // Ring reset, then MODULUS, MU and CORR[0]
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_write(8'h00, modulus[31:0]);
    ring_write(8'h01, mu[31:0]);
    ring_write(8'h02, {30'd0, mu[33:32]});
    ring_write(8'h20, 32'd0);

    // Core reset at its minimum length, then one term that is both first and last
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    term_residue = residue[31:0];
    term_factor = factor[31:0];
    term_first = 1'b1;
    term_last = 1'b1;
    @(negedge clk);
    term_residue = '0;
    term_factor = '0;
    term_first = 1'b0;
    term_last = 1'b0;
    repeat (16) @(negedge clk);

    $display("modulus %0d mu %0d residue %0d factor %0d: expected %0d, bcu_tile %0d, bcu_tile_changed %0d", modulus,
             mu, residue, factor, expected, original_result, changed_result);
    if (original_result !== expected[31:0]) begin
      $display("FAIL tile_quotient_kill: bcu_tile gives %0d, not %0d", original_result, expected);
    end else if (changed_result !== original_result) begin
      $display("DIFFER tile_quotient_kill");
    end else begin
      $display("EQUAL tile_quotient_kill");
    end
    $finish;
  end

endmodule
