`timescale 1ns/1ps

module lbm_tile_tb;

  localparam int MaxCases = 16384;
  localparam int WatchdogCycles = 40000;
  localparam int GroupSize = 256;
  localparam int MaxLatency = 14;
  localparam int MaxErrors = 10;

  logic         clk = 1'b0;
  logic         clk_en;
  logic         rst_n;
  logic [239:0] coef;
  logic         scan_en;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;
  logic [303:0] f_in;
  logic         f_in_valid;
  logic [303:0] f_out;
  logic         f_out_valid;

  lbm_tile dut (
    .clk         (clk),
    .clk_en      (clk_en),
    .rst_n       (rst_n),
    .coef        (coef),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .f_in        (f_in),
    .f_in_valid  (f_in_valid),
    .f_out       (f_out),
    .f_out_valid (f_out_valid)
  );

  // vectors: {coef, f_in, f_out expected}
  logic [847:0] vectors [MaxCases];
  logic [31:0]  count_line [1];
  int           case_count = 0;

  string test = "vectors";
  int    seed = 1;
  real   period_ns = 0.68;

  int edges = 0;
  int latency = -1;
  int errors = 0;
  int entered = 0;
  int checked = 0;
  int flushed = 0;
  bit checking = 1'b0;
  bit reset_grace = 1'b0;
  bit frozen = 1'b0;

  // sites in flight, oldest first
  int site_index [$];
  int site_edge [$];

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edges++;

  function automatic void report_error(string message);
    errors++;
    if (errors <= MaxErrors)
      $display("BENCH FAIL edge %0d: %s", edges, message);
  endfunction

  function automatic logic [303:0] random_sites();
    logic [319:0] bits;
    for (int word = 0; word < 10; word++)
      bits[32*word +: 32] = $urandom;
    return bits[303:0];
  endfunction

  function automatic logic [239:0] random_coef();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++)
      bits[32*word +: 32] = $urandom;
    return bits[239:0];
  endfunction

  function automatic void compare_result(int index);
    logic [303:0] expected;
    expected = vectors[index][303:0];
    if (f_out !== expected) begin
      report_error($sformatf("case %0d: result differs from the model", index));
      if (errors <= MaxErrors)
        for (int d = 0; d < 19; d++)
          if (f_out[16*d +: 16] !== expected[16*d +: 16])
            $display("  direction %2d: got %h, expected %h", d, f_out[16*d +: 16], expected[16*d +: 16]);
    end
  endfunction

  // output check, once a cycle after the edge
  function automatic void check_outputs();
    int age;
    if (!checking || frozen)
      return;
    if ($isunknown(f_out_valid)) begin
      report_error("f_out_valid is unknown");
      return;
    end
    if (f_out_valid) begin
      if (site_edge.size() == 0) begin
        report_error("f_out_valid with no site in flight");
        return;
      end
      age = edges - site_edge[0];
      if (latency < 0) begin
        latency = age;
        if (latency > MaxLatency)
          report_error($sformatf("latency %0d is over %0d", latency, MaxLatency));
      end
      if (age != latency)
        report_error($sformatf("case %0d left after %0d edges, earlier sites after %0d", site_index[0], age, latency));
      compare_result(site_index[0]);
      checked++;
      void'(site_index.pop_front());
      void'(site_edge.pop_front());
    end else if (site_edge.size() > 0 && !reset_grace) begin
      age = edges - site_edge[0];
      if (age >= (latency < 0 ? MaxLatency : latency)) begin
        report_error($sformatf("case %0d has not left after %0d edges", site_index[0], age));
        void'(site_index.pop_front());
        void'(site_edge.pop_front());
      end
    end
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
    if (errors > 2 * MaxErrors)
      finish_run();
  endtask

  task automatic drive_idle();
    f_in_valid = 1'b0;
    f_in = random_sites();
  endtask

  task automatic drive_site(int index);
    f_in_valid = 1'b1;
    f_in = vectors[index][607:304];
    site_index.push_back(index);
    site_edge.push_back(edges + 1);
    entered++;
  endtask

  task automatic drain();
    drive_idle();
    while (site_edge.size() > 0 || f_out_valid !== 1'b0)
      next_cycle();
  endtask

  task automatic idle_cycles(int count);
    for (int n = 0; n < count; n++) begin
      drive_idle();
      next_cycle();
    end
  endtask

  // coef must be stable a cycle ahead of the first site
  task automatic load_coef(int index);
    coef = vectors[index][847:608];
    idle_cycles(1);
  endtask

  // gate the tile while it is empty, with coef and f_in changing under the closed gate
  task automatic gate_off(int cycles, int next_index);
    drain();
    clk_en = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      coef = random_coef();
      idle_cycles(1);
    end
    coef = vectors[next_index][847:608];
    clk_en = 1'b1;
    idle_cycles(1 + $urandom_range(0, 2));
  endtask

  // reset with sites in flight; a result may still leave at the first edge
  // that samples rst_n low, because the reset may pass an input register
  task automatic reset_in_flight(int length, bit gate_with_reset);
    rst_n = 1'b0;
    if (gate_with_reset)
      clk_en = 1'b0;
    f_in_valid = $urandom_range(0, 1);
    f_in = random_sites();
    reset_grace = 1'b1;
    next_cycle();
    reset_grace = 1'b0;
    frozen = 1'b0;
    flushed += site_edge.size();
    site_index.delete();
    site_edge.delete();
    for (int n = 1; n < length; n++) begin
      f_in_valid = $urandom_range(0, 1);
      f_in = random_sites();
      next_cycle();
    end
    rst_n = 1'b1;
    drive_idle();
  endtask

  task automatic check_group_coef(int first, int last);
    for (int index = first + 1; index <= last; index++)
      if (vectors[index][847:608] !== vectors[first][847:608])
        report_error($sformatf("vector file: case %0d changes coef inside its group", index));
  endtask

  // all cases back to back
  task automatic run_vectors();
    for (int first = 0; first < case_count; first += GroupSize) begin
      int last;
      last = first + GroupSize - 1 < case_count ? first + GroupSize - 1 : case_count - 1;
      check_group_coef(first, last);
      drain();
      load_coef(first);
      for (int index = first; index <= last; index++) begin
        drive_site(index);
        next_cycle();
      end
    end
    drain();
    idle_cycles(2 * MaxLatency);
  endtask

  // random gaps, and the gate closed while the tile is empty
  task automatic run_bubbles();
    for (int first = 0; first < case_count; first += GroupSize) begin
      int last;
      last = first + GroupSize - 1 < case_count ? first + GroupSize - 1 : case_count - 1;
      gate_off($urandom_range(1, 20), first);
      for (int index = first; index <= last; index++) begin
        if (index > first && $urandom_range(0, 15) == 0)
          gate_off($urandom_range(1, 6), first);
        else if ($urandom_range(0, 2) == 0)
          idle_cycles($urandom_range(1, 4));
        drive_site(index);
        next_cycle();
      end
    end
    drain();
    clk_en = 1'b0;
    idle_cycles(2 * MaxLatency);
  endtask

  // resets at every depth of the pipeline: with the gate open, closing with
  // the reset, and closed before it with sites frozen inside
  task automatic run_reset();
    int index = 0;
    load_coef(0);
    for (int depth = 1; depth <= MaxLatency + 2; depth++)
      for (int variant = 0; variant < 3; variant++) begin
        drain();
        for (int n = 0; n < depth; n++) begin
          drive_site(index);
          index = (index + 1) % GroupSize;
          next_cycle();
        end
        if (variant == 2) begin
          clk_en = 1'b0;
          frozen = 1'b1;
          idle_cycles($urandom_range(1, 3));
        end
        reset_in_flight($urandom_range(1, 3), variant != 0);

        // nothing may leave until a new site enters
        idle_cycles($urandom_range(MaxLatency + 2, MaxLatency + 6));
        if (variant != 0) begin
          clk_en = 1'b1;
          idle_cycles(1);
        end
        for (int n = 0; n < 8; n++) begin
          drive_site(index);
          index = (index + 1) % GroupSize;
          next_cycle();
        end
      end

    // reset of an empty, gated tile, then a site at the second edge after it
    drain();
    clk_en = 1'b0;
    idle_cycles(3);
    reset_in_flight(2, 1'b1);
    clk_en = 1'b1;
    idle_cycles(1);
    drive_site(index);
    next_cycle();
    drain();
    idle_cycles(2 * MaxLatency);
  endtask

  task automatic finish_run();
    drive_idle();
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    $display("results checked %0d, sites entered %0d, flushed by reset %0d", checked, entered, flushed);
    if (entered != checked + flushed)
      report_error($sformatf("%0d sites entered but %0d results and %0d flushed", entered, checked, flushed));
    if (checked == 0)
      report_error("no result was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("lbm_tile_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    #(WatchdogCycles * period_ns);
    report_error("watchdog expired");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    count_line[0] = '0;
    $readmemh("tests/cases/tile_vectors_count.hex", count_line);
    case_count = count_line[0];
    if (case_count < 1 || case_count > MaxCases) begin
      report_error($sformatf("vector count %0d cannot be used", case_count));
      finish_run();
    end
    vectors[case_count - 1] = '1;
    $readmemh("tests/cases/tile_vectors.hex", vectors);
    if (vectors[case_count - 1] === '1) begin
      report_error("vector file is shorter than its count");
      finish_run();
    end

    // reset from an unknown state with the gate closed
    scan_en = 1'b0;
    scan_in = '0;
    clk_en = 1'b0;
    rst_n = 1'b0;
    coef = vectors[0][847:608];
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    idle_cycles(2 * MaxLatency);
    clk_en = 1'b1;
    idle_cycles(1);

    case (test)
      "vectors": run_vectors();
      "bubbles": run_bubbles();
      "reset":   run_reset();
      default:   report_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
