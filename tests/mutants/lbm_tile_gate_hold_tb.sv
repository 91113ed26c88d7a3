`timescale 1ns/1ps

module lbm_tile_gate_hold_tb;

  localparam string Name = "lbm_tile_gate_hold";
  localparam real Period = 0.68;
  localparam int Cases = 2048;
  localparam int MaxLatency = 14;
  localparam int ClosedCycles = 6;
  localparam int Burst = 10;

  logic         clk = 1'b0;
  logic         clk_en = 1'b0;
  logic         rst_n = 1'b0;
  logic [239:0] coef;
  logic [303:0] f_in = '0;
  logic         f_in_valid = 1'b0;
  logic [303:0] f_out;
  logic         f_out_valid;

  lbm_tile dut (
    .clk         (clk),
    .clk_en      (clk_en),
    .rst_n       (rst_n),
    .coef        (coef),
    .scan_en     (1'b0),
    .scan_in     (11'd0),
    .scan_out    (),
    .f_in        (f_in),
    .f_in_valid  (f_in_valid),
    .f_out       (f_out),
    .f_out_valid (f_out_valid)
  );

  // {coef, f_in, expected f_out} of each case
  logic [847:0] vectors [Cases];

  int enabled_edges = 0;
  int latency = -1;
  int errors = 0;
  int checked = 0;
  int closed_checks = 0;
  int site_index [$];
  int site_edge [$];
  logic         held_valid;
  logic [303:0] held_result;

  always #(Period / 2) clk = ~clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("%s: %s", Name, message);
  endfunction

  function automatic logic [303:0] random_sites();
    logic [319:0] bits;
    for (int word = 0; word < 10; word++)
      bits[32*word +: 32] = $urandom;
    return bits[303:0];
  endfunction

  // outputs after each edge: a closed gate holds them, an open one moves
  // every site on by one stage
  task automatic next_cycle();
    bit enabled;
    int age;
    enabled = clk_en;
    @(negedge clk);
    if (!enabled) begin
      closed_checks++;
      if (f_out_valid !== held_valid)
        fail($sformatf("f_out_valid went from %b to %b with the gate closed", held_valid, f_out_valid));
      else if (held_valid && f_out !== held_result)
        fail("f_out changed with the gate closed");
    end else begin
      enabled_edges++;
      if (f_out_valid === 1'b1) begin
        if (site_edge.size() == 0) begin
          fail("f_out_valid with no site in flight");
        end else begin
          age = enabled_edges - site_edge[0];
          if (latency < 0)
            latency = age;
          if (age != latency)
            fail($sformatf("case %0d left after %0d enabled edges, the first after %0d", site_index[0], age, latency));
          if (f_out !== vectors[site_index[0]][303:0])
            fail($sformatf("case %0d: result differs from the vector", site_index[0]));
          checked++;
          void'(site_index.pop_front());
          void'(site_edge.pop_front());
        end
      end else if (f_out_valid !== 1'b0) begin
        fail("f_out_valid is unknown");
      end else if (site_edge.size() > 0 && enabled_edges - site_edge[0] >= (latency < 0 ? MaxLatency : latency)) begin
        fail($sformatf("case %0d has not left after %0d enabled edges", site_index[0], enabled_edges - site_edge[0]));
        void'(site_index.pop_front());
        void'(site_edge.pop_front());
      end
    end
    held_valid = f_out_valid;
    held_result = f_out;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      f_in_valid = 1'b0;
      f_in = random_sites();
      next_cycle();
    end
  endtask

  task automatic site(int index);
    f_in_valid = 1'b1;
    f_in = vectors[index][607:304];
    site_index.push_back(index);
    site_edge.push_back(enabled_edges + 1);
    next_cycle();
  endtask

  task automatic drain();
    while (site_edge.size() > 0)
      idle(1);
    idle(2);
  endtask

  // The gate takes clk_en while the clock is low, so the edge after the
  // fall of clk_en is the first one held.
  task automatic close_gate(int cycles);
    clk_en = 1'b0;
    idle(cycles);
    clk_en = 1'b1;
    idle(1);
  endtask

  initial begin
    $readmemh("tests/cases/tile_vectors.hex", vectors);
    coef = vectors[0][847:608];

    // reset with the gate closed, which the reset opens
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clk_en = 1'b1;
    idle(1);

    // one site through an open gate sets the latency
    site(0);
    drain();
    if (latency < 1 || latency > MaxLatency)
      fail($sformatf("latency %0d is outside 1 to %0d", latency, MaxLatency));

    // one site held at every depth, the last with its result on f_out
    for (int depth = 0; depth <= latency; depth++) begin
      site(1 + depth);
      idle(depth);
      close_gate(ClosedCycles);
      drain();
    end

    // a burst held with sites in every stage
    for (int index = 0; index < Burst; index++)
      site(32 + index);
    close_gate(ClosedCycles);
    for (int index = Burst; index < 2 * Burst; index++)
      site(32 + index);
    close_gate(ClosedCycles);
    drain();

    $display("%s: latency %0d, %0d results checked, %0d closed edges checked", Name, latency, checked, closed_checks);
    if (checked != 2 * Burst + latency + 2)
      fail($sformatf("%0d results checked, expected %0d", checked, 2 * Burst + latency + 2));
    if (errors == 0) begin
      $display("mutant-tests: %s pass", Name);
    end else begin
      $display("mutant-tests: %s fail", Name);
      $error("%s: %0d errors", Name, errors);
    end
    $finish;
  end

  initial begin
    #(20000 * Period);
    $display("mutant-tests: %s fail", Name);
    $fatal(1, "%s: watchdog expired", Name);
  end

endmodule
