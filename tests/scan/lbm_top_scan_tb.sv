`timescale 1ns/1ps
`include "scan_width.svh"

module lbm_top_scan_tb;

  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 5.0;

  localparam int WIDTH = `SCAN_WIDTH;

  logic             clk = 1'b0;
  logic             pclk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  wire  [255:0]     m_axis_tdata;
  wire  [31:0]      apb_prdata;
  wire              s_axis_tready;
  wire              m_axis_tvalid;
  wire              m_axis_tlast;
  wire              apb_pready;
  wire              apb_pslverr;

  logic [WIDTH-1:0] pattern [MAX_CYCLES];
  int               cycles;
  int               samples;
  string            pattern_file;
  string            sample_file;

  // shift mode: both clocks at the shift period, functional inputs idle
  lbm_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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

    // drive with the clocks low, sample a quarter period after the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 4) $fwrite(samples, "%b\n", scan_out);
      #(PERIOD / 4);
      clk = 1'b0;
      pclk = 1'b0;
    end
    $fclose(samples);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
