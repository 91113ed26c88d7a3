`timescale 1ns/1ps

// Stands in for the tile macro at the top: one flop on every scan pin, so
// that each tile chain shows at the top's ports as a chain of length 1, and
// a report of the scan_in pins at every edge.
module lbm_tile (
  input  logic         clk,
  input  logic         clk_en,
  input  logic         rst_n,
  input  logic [239:0] coef,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out,
  input  logic [303:0] f_in,
  input  logic         f_in_valid,
  output logic [303:0] f_out,
  output logic         f_out_valid
);

  int edges = 0;

  assign f_out = '0;
  assign f_out_valid = 1'b0;

  always @(posedge clk) begin
    $display("scan pin %m %0d %b", edges, scan_in);
    edges <= edges + 1;
    scan_out <= scan_in;
  end

endmodule
