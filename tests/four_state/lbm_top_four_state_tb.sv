`timescale 1ns/1ps

module lbm_top_four_state_tb;

  localparam real CLK_PERIOD = 0.68;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int CHECK_CYCLES = 300;
  localparam int REPORTED = 20;
  localparam int WAIT_LIMIT = 16;

  // ID, STATUS, TIMESTEPS, COMPLETED, COEF0, COEF14 and an unused address
  localparam logic [11:0] READS [7] = '{12'h000, 12'h008, 12'h00c, 12'h010, 12'h040, 12'h078, 12'h100};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        checking = 1'b0;
  int          checked = 0;
  int          unknown = 0;
  int          unknown_by_output [string];

  // idle inputs: no beats offered, none taken, functional mode
  lbm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // the clocks are unrelated, so pclk starts at an odd offset
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #1.37;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  function automatic void report(string name, string value);
    unknown++;
    unknown_by_output[name]++;
    if (unknown <= REPORTED) begin
      $error("four-state: %s unknown at %0.3f ns (%s)", name, $realtime, value);
    end
  endfunction

  // every control output, midway between clk edges
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(dut.scan_out)) report("scan_out", $sformatf("%b", dut.scan_out));
    end
  end

  // a read, with the data checked at the edge that completes it
  task automatic read(input logic [11:0] address);
    int waits = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < WAIT_LIMIT);
    checked++;
    if (apb_pready !== 1'b1) begin
      report("apb_pready", $sformatf("read of 0x%h not completed", address));
    end
    $display("four-state: read 0x%h gives 0x%h, pslverr %b", address, apb_prdata, apb_pslverr);
    if ($isunknown(apb_prdata)) begin
      report("apb_prdata", $sformatf("%h", apb_prdata));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Both resets are held for their minimum length from power-up.
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    foreach (READS[index]) begin
      read(READS[index]);
    end
    repeat (CHECK_CYCLES) @(posedge clk);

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
