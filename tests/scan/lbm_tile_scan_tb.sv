`timescale 1ns/1ps

module lbm_tile_scan_tb;

  localparam int CHAINS = 11;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 5.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [303:0]      f_out;
  wire               f_out_valid;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  int                samples;
  string             pattern_file;
  string             sample_file;

  // shift mode: scan_en opens the clock gate, functional inputs idle
  lbm_tile dut (
    .clk         (clk),
    .clk_en      (1'b0),
    .rst_n       (1'b1),
    .coef        (240'd0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .f_in        (304'd0),
    .f_in_valid  (1'b0),
    .f_out       (f_out),
    .f_out_valid (f_out_valid)
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +patterns, +samples and +cycles are required");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $fatal(1, "scan shift: cannot write %s", sample_file);
    end

    // drive with the clock low, sample a quarter period after the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 4) $fwrite(samples, "%b\n", scan_out);
      #(PERIOD / 4) clk = 1'b0;
    end
    $fclose(samples);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
