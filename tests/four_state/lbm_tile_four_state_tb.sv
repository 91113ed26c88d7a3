`timescale 1ns/1ps

module lbm_tile_four_state_tb;

  localparam real PERIOD = 0.68;
  localparam int RESET_CYCLES = 1;
  localparam int CHECK_CYCLES = 300;
  localparam int REPORTED = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire  [10:0]  scan_out;
  wire  [303:0] f_out;
  wire          f_out_valid;
  int           checked = 0;
  int           unknown = 0;
  int           unknown_by_output [string];

  // idle inputs, no site and the gate closed once the reset ends
  lbm_tile dut (
    .clk         (clk),
    .clk_en      (1'b0),
    .rst_n       (rst_n),
    .coef        (240'd0),
    .scan_en     (1'b0),
    .scan_in     (11'd0),
    .scan_out    (scan_out),
    .f_in        (304'd0),
    .f_in_valid  (1'b0),
    .f_out       (f_out),
    .f_out_valid (f_out_valid)
  );

  always #(PERIOD / 2) clk = ~clk;

  function automatic void report(string name, string value);
    unknown++;
    unknown_by_output[name]++;
    if (unknown <= REPORTED) begin
      $error("four-state: %s unknown at %0.3f ns (%s)", name, $realtime, value);
    end
  endfunction

  task automatic check_outputs();
    checked++;
    if ($isunknown(f_out_valid)) report("f_out_valid", $sformatf("%b", f_out_valid));
    if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
  endtask

  // The tile's reset is synchronous, so its minimum is one edge that samples
  // it low. Checks fall midway between edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end
    foreach (unknown_by_output[name]) begin
      $display("four-state: %s unknown in %0d samples", name, unknown_by_output[name]);
    end
    $display("four-state: %0d samples, %0d unknown", checked, unknown);
    if (unknown == 0) begin
      $display("four-state: pass");
    end
    $finish;
  end

endmodule
