`timescale 1ns/1ps

module lbm_tile_tb;

  localparam int MaxCases = 16384;
  localparam int WatchdogCycles = 40000;
  localparam int GroupSize = 256;
  localparam int MaxLatency = 14;
  localparam int MaxErrors = 10;
  localparam int DirectedGroups = 12;
  localparam int NearTieGroups = 4;

  // coefficient slots that the bench's own collision relaxes, with p of each
  localparam int BenchSlots [5] = '{5, 7, 12, 13, 14};
  localparam int BenchShifts [5] = '{5, 3, 3, 3, 3};

  localparam int CX [19] = '{0, 1, -1, 0, 0, 0, 0, 1, -1, 1, -1, 1, -1, 1, -1, 0, 0, 0, 0};
  localparam int CY [19] = '{0, 0, 0, 1, -1, 0, 0, 1, -1, -1, 1, 0, 0, 0, 0, 1, -1, 1, -1};
  localparam int CZ [19] = '{0, 0, 0, 0, 0, 1, -1, 0, 0, 0, 0, 1, -1, -1, 1, 1, -1, -1, 1};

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
  int enabled_edges = 0;
  int latency = -1;
  int errors = 0;
  int entered = 0;
  int checked = 0;
  int flushed = 0;
  bit checking = 1'b0;
  bit reset_grace = 1'b0;

  // outputs after the last checked edge
  logic         held_valid = 1'b0;
  logic [303:0] held_result;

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
      report_error($sformatf("case %0d: result differs from the expected one", index));
      if (errors <= MaxErrors)
        for (int d = 0; d < 19; d++)
          if (f_out[16*d +: 16] !== expected[16*d +: 16])
            $display("  direction %2d: got %h, expected %h", d, f_out[16*d +: 16], expected[16*d +: 16]);
    end
  endfunction

  // output check, once a cycle after the edge
  function automatic void check_outputs(bit enabled);
    int age;
    if (!checking)
      return;
    if ($isunknown(f_out_valid)) begin
      report_error("f_out_valid is unknown");
      return;
    end
    // a closed gate holds every register, so nothing at the outputs may move
    if (!enabled) begin
      if (f_out_valid !== held_valid)
        report_error($sformatf("f_out_valid changed to %b with the gate closed", f_out_valid));
      else if (held_valid && f_out !== held_result)
        report_error("f_out changed with the gate closed");
    end else if (f_out_valid) begin
      if (site_edge.size() == 0) begin
        report_error("f_out_valid with no site in flight");
        return;
      end
      age = enabled_edges - site_edge[0];
      if (latency < 0) begin
        latency = age;
        if (latency > MaxLatency)
          report_error($sformatf("latency %0d is over %0d", latency, MaxLatency));
      end
      if (age != latency)
        report_error($sformatf("case %0d left after %0d enabled edges, earlier sites after %0d", site_index[0], age, latency));
      compare_result(site_index[0]);
      checked++;
      void'(site_index.pop_front());
      void'(site_edge.pop_front());
    end else if (site_edge.size() > 0 && !reset_grace) begin
      age = enabled_edges - site_edge[0];
      if (age >= (latency < 0 ? MaxLatency : latency)) begin
        report_error($sformatf("case %0d has not left after %0d enabled edges", site_index[0], age));
        void'(site_index.pop_front());
        void'(site_edge.pop_front());
      end
    end
    held_valid = f_out_valid;
    held_result = f_out;
  endfunction

  // the gate takes its enable while the clock is low, before the edge
  task automatic next_cycle();
    bit enabled;
    enabled = clk_en !== 1'b0 || rst_n !== 1'b1 || scan_en !== 1'b0;
    @(negedge clk);
    if (enabled)
      enabled_edges++;
    check_outputs(enabled);
    if (errors > 2 * MaxErrors)
      finish_run();
  endtask

  task automatic drive_idle();
    f_in_valid = 1'b0;
    f_in = random_sites();
  endtask

  task automatic drive_site(int index);
    if (clk_en !== 1'b1)
      report_error($sformatf("case %0d driven with the gate closed", index));
    f_in_valid = 1'b1;
    f_in = vectors[index][607:304];
    site_index.push_back(index);
    site_edge.push_back(enabled_edges + 1);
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

  // close the gate with sites in flight, then give it one open cycle before
  // the next site
  task automatic close_gate(int cycles);
    clk_en = 1'b0;
    idle_cycles(cycles);
    clk_en = 1'b1;
    idle_cycles(1);
  endtask

  // every case with the gate closed at random points of the stream, then one
  // site frozen at every depth of the pipeline
  task automatic run_gate();
    int index = 0;
    for (int first = 0; first < case_count; first += GroupSize) begin
      int last;
      last = first + GroupSize - 1 < case_count ? first + GroupSize - 1 : case_count - 1;
      drain();
      load_coef(first);
      for (index = first; index <= last; index++) begin
        if (index > first && $urandom_range(0, 5) == 0)
          close_gate($urandom_range(1, 20));
        else if ($urandom_range(0, 7) == 0)
          idle_cycles($urandom_range(1, 3));
        drive_site(index);
        next_cycle();
      end
      close_gate($urandom_range(1, 20));
    end

    drain();
    load_coef(0);
    for (int depth = 0; depth <= MaxLatency + 1; depth++) begin
      drive_site(depth);
      next_cycle();
      idle_cycles(depth);
      close_gate($urandom_range(1, 20));
      drain();
    end
    idle_cycles(2 * MaxLatency);
  endtask

  function automatic longint round_even(longint value, int bits);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> bits;
    remainder = value - (quotient <<< bits);
    half = longint'(1) <<< (bits - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  // Collision of a site whose coefficients are 0 outside slots 5 (pxx3), 7
  // (pww) and 12 to 14 (mx, my, mz). The other relaxation products are then 0
  // whatever the site, so only these five deviations change it.
  function automatic logic [303:0] partial_collision(logic [303:0] sites, logic [239:0] coefficients);
    longint f [19];
    longint row [5][19];
    longint deviation [5];
    longint relaxed [5];
    longint change [19];
    longint jx;
    longint jy;
    longint jz;
    longint square_x;
    longint square_y;
    longint square_z;
    longint sum;
    logic [303:0] result;

    // moments
    jx = 0;
    jy = 0;
    jz = 0;
    for (int k = 0; k < 5; k++)
      deviation[k] = 0;
    for (int d = 0; d < 19; d++) begin
      f[d] = longint'($signed(sites[16*d +: 16]));
      row[0][d] = 3 * CX[d] * CX[d] - (CX[d] * CX[d] + CY[d] * CY[d] + CZ[d] * CZ[d]);
      row[1][d] = CY[d] * CY[d] - CZ[d] * CZ[d];
      row[2][d] = (CY[d] * CY[d] - CZ[d] * CZ[d]) * CX[d];
      row[3][d] = (CZ[d] * CZ[d] - CX[d] * CX[d]) * CY[d];
      row[4][d] = (CX[d] * CX[d] - CY[d] * CY[d]) * CZ[d];
      jx += CX[d] * f[d];
      jy += CY[d] * f[d];
      jz += CZ[d] * f[d];
      for (int k = 0; k < 5; k++)
        deviation[k] += row[k][d] * f[d];
    end

    // equilibrium
    square_x = round_even(jx * jx, 14);
    square_y = round_even(jy * jy, 14);
    square_z = round_even(jz * jz, 14);
    deviation[0] -= 2 * square_x - square_y - square_z;
    deviation[1] -= square_y - square_z;

    // relaxation and inverse transform
    for (int k = 0; k < 5; k++)
      relaxed[k] = round_even(longint'(coefficients[16*BenchSlots[k] +: 16]) * deviation[k], 15);
    for (int d = 0; d < 19; d++) begin
      sum = 0;
      for (int k = 0; k < 5; k++)
        sum += row[k][d] * (relaxed[k] <<< (11 - BenchShifts[k]));
      change[d] = round_even(sum, 11);
    end

    // directions derived from conservation
    change[1] = change[2] - (change[7] - change[8] + change[9] - change[10] + change[11] - change[12] + change[13] - change[14]);
    change[3] = change[4] - (change[7] - change[8] - change[9] + change[10] + change[15] - change[16] + change[17] - change[18]);
    change[5] = change[6] - (change[11] - change[12] - change[13] + change[14] + change[15] - change[16] - change[17] + change[18]);
    change[0] = 0;
    for (int d = 1; d < 19; d++)
      change[0] -= change[d];

    // update with saturation
    for (int d = 0; d < 19; d++) begin
      sum = f[d] - change[d];
      if (sum > 32767)
        sum = 32767;
      if (sum < -32768)
        sum = -32768;
      result[16*d +: 16] = sum[15:0];
    end
    return result;
  endfunction

  // Momenta up to 30000 whose square leaves exactly 2^13 + 2^b in its low 15
  // bits, so that bit b alone decides the rounding at 14 bits, listed by b / 2.
  // No square leaves such a remainder with b odd.
  int near_ties [6][$];

  function automatic void find_near_ties();
    for (int j = 1; j <= 30000; j++) begin
      int low;
      low = (j * j) % 32768;
      if (low > 8192 && low < 16384 && $onehot(low - 8192) && $clog2(low - 8192) % 2 == 0)
        near_ties[$clog2(low - 8192) / 2].push_back(j);
    end
  endfunction

  // small random distributions, with directions 1, 3 and 5 set so that each
  // momentum component is a near tie of a random b
  function automatic logic [303:0] near_tie_site();
    int f [19];
    int target [3];
    int momentum [3];
    logic [303:0] sites;
    for (int axis = 0; axis < 3; axis++) begin
      int b;
      b = $urandom_range(0, 5);
      target[axis] = near_ties[b][$urandom_range(0, near_ties[b].size() - 1)];
      if ($urandom_range(0, 1))
        target[axis] = -target[axis];
      momentum[axis] = 0;
    end
    for (int d = 0; d < 19; d++) begin
      f[d] = int'($urandom_range(0, 512)) - 256;
      momentum[0] += CX[d] * f[d];
      momentum[1] += CY[d] * f[d];
      momentum[2] += CZ[d] * f[d];
    end
    f[1] += target[0] - momentum[0];
    f[3] += target[1] - momentum[1];
    f[5] += target[2] - momentum[2];
    for (int d = 0; d < 19; d++)
      sites[16*d +: 16] = f[d][15:0];
    return sites;
  endfunction

  // Directed sites placed after the vector cases and checked the same way.
  // The first groups take full-range and extreme sites with random
  // coefficients for mx, my and mz. The last groups take near ties of the
  // momentum squares with random coefficients for pxx3, pww and the m slots.
  task automatic run_relaxation();
    int index;
    find_near_ties();
    for (int group = 0; group < DirectedGroups; group++) begin
      logic [239:0] coefficients;
      bit near;
      int first;
      first = case_count + group * GroupSize;
      near = group >= DirectedGroups - NearTieGroups;
      coefficients = '0;
      for (int k = 0; k < 5; k++)
        if (near || BenchSlots[k] >= 12)
          coefficients[16*BenchSlots[k] +: 16] = group == 0 || group == DirectedGroups - NearTieGroups ? 16'hFFFF : $urandom_range(0, 65535);
      for (int n = 0; n < GroupSize; n++) begin
        logic [303:0] sites;
        if (near) begin
          sites = near_tie_site();
        end else begin
          sites = random_sites();
          if (n % 4 == 3)
            for (int d = 0; d < 19; d++)
              sites[16*d +: 16] = $urandom_range(0, 1) ? 16'h7FFF : 16'h8000;
        end
        vectors[first + n] = {coefficients, sites, partial_collision(sites, coefficients)};
      end

      drain();
      load_coef(first);
      for (index = first; index < first + GroupSize; index++) begin
        if ($urandom_range(0, 15) == 0)
          idle_cycles($urandom_range(1, 3));
        drive_site(index);
        next_cycle();
      end
    end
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
    if (case_count < 1 || case_count > MaxCases - DirectedGroups * GroupSize) begin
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
    held_valid = f_out_valid;
    held_result = f_out;
    checking = 1'b1;
    idle_cycles(2 * MaxLatency);
    clk_en = 1'b1;
    idle_cycles(1);

    case (test)
      "vectors":    run_vectors();
      "bubbles":    run_bubbles();
      "reset":      run_reset();
      "gate":       run_gate();
      "relaxation": run_relaxation();
      default:      report_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
