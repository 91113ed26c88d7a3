`timescale 1ns/1ps

module lbm_top_reset_queued_tb;

  localparam int Beats = 2432;
  localparam int Slots = 15;
  localparam int ClkPs = 680;
  localparam int PclkPs = 10000;
  localparam real ResetMinimum = 40.0;
  localparam real WatchdogNs = 20000000.0;
  localparam int MaxErrors = 30;

  // the register file takes an APB reset at the third pclk edge that sees
  // presetn low, after its two-flip-flop synchronizer
  localparam int ResetActEdge = 3;

  // A 10 ns pclk meets a 680 ps clk at only 17 phases, 40 ps apart, so the
  // sweep takes those 17 in every clk cycle. The offset keeps every pclk
  // edge clear of both clk edges.
  localparam int Phases = 17;
  localparam int PhaseOffsetPs = 16;

  localparam int FlowLoad = 0;
  localparam int FirstResult = 1;
  localparam int SecondResult = 2;
  localparam int ClearedResult = 3;
  localparam int SmallLoad = 4;
  localparam int ExtremeLoad = 5;
  localparam int Vectors = 6;

  localparam int FirstSet = 0;
  localparam int SecondSet = 1;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrControl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrTimesteps = 12'h00C;
  localparam logic [11:0] AddrCompleted = 12'h010;
  localparam logic [11:0] AddrCoef = 12'h040;

  localparam int Busy = 0;
  localparam int Done = 1;
  localparam int CoreReady = 2;
  localparam int Current = 3;
  localparam int LoadActive = 4;
  localparam int UnloadActive = 5;
  localparam int LoadError = 8;

  localparam logic [31:0] CommandStart = 32'h1;
  localparam logic [31:0] CommandUnload = 32'h2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  lbm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // reference vectors
  string        vector_names [Vectors] = '{"flow load", "A's result", "B's result",
                                           "one timestep with zero coefficients on A's result",
                                           "small load", "extreme load"};
  logic [255:0] vector_beats [Vectors * Beats];
  logic [15:0]  coef_sets [2 * Slots];
  logic [15:0]  first_steps [1];

  int errors = 0;
  string first_error = "";

  function automatic void report_error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MaxErrors)
      $display("reset-queued: error at %t: %s", $realtime, message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // clocks
  initial
    forever #(ClkPs / 2000.0) clk = ~clk;

  // pclk can be held low once, for less than a period, to put its later
  // edges at a chosen phase of clk; the clocks are asynchronous, so any
  // phase is a legal input
  int pclk_hold_ps = 0;

  initial begin
    #1.0;
    forever begin
      pclk = 1'b1;
      #(PclkPs / 2000.0);
      pclk = 1'b0;
      #(PclkPs / 2000.0);
      if (pclk_hold_ps > 0) begin
        #(pclk_hold_ps / 1000.0);
        pclk_hold_ps = 0;
      end
    end
  end

  // clk edges, numbered from 1
  int     edges = 0;
  longint edge_ps = 0;

  always @(posedge clk) begin
    edges++;
    edge_ps = now_ps();
  end

  function automatic longint edge_time(int number);
    return edge_ps + longint'(number - edges) * ClkPs;
  endfunction

  // pclk edge at which the register file takes the APB reset
  int     apb_reset_edges = 0;
  longint apb_reset_ps = 0;

  always @(posedge pclk)
    if (presetn === 1'b0) begin
      apb_reset_edges++;
      if (apb_reset_edges == ResetActEdge)
        apb_reset_ps = now_ps();
    end else begin
      apb_reset_edges = 0;
    end

  // stream source
  bit source_on = 1'b0;
  int source_vector = 0;
  int source_beat = 0;
  int source_last = Beats - 1;

  // stream sink, counting the beats that differ from each reference
  bit sink_on = 1'b0;
  int sink_references [3] = '{-1, -1, -1};
  int sink_differences [3];
  int sink_beat = 0;
  int sink_first_edge = 0;
  int sink_last_edge = 0;
  int sink_streams = 0;
  int sink_follow = -1;
  bit sink_throttle = 1'b0;
  bit sink_hold = 1'b0;
  int sink_release = 0;

  // s_axis_tready changes, by the first edge that sees the new level
  bit ready_previous = 1'b0;
  int ready_changes [$];
  bit port_checking = 1'b0;

  function automatic void start_stream(int reference, int other, int cleared);
    sink_references = '{reference, other, cleared};
    sink_differences = '{0, 0, 0};
    sink_beat = 0;
    sink_on = 1'b1;
  endfunction

  function automatic bit sink_ready(int edge_number);
    if (sink_on && sink_hold && sink_beat == Beats - 1)
      return sink_release != 0 && edge_number >= sink_release;
    if (sink_on && sink_throttle)
      return edge_number % 3 != 0;
    return 1'b1;
  endfunction

  task automatic drive_streams();
    s_axis_tvalid = source_on;
    if (source_on) begin
      s_axis_tdata = vector_beats[source_vector * Beats + source_beat];
      s_axis_tlast = source_beat == source_last;
    end else begin
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end
    m_axis_tready = sink_ready(edges + 1);
  endtask

  function automatic void take_beat(int edge_number);
    for (int k = 0; k < 3; k++)
      if (sink_references[k] >= 0 && m_axis_tdata !== vector_beats[sink_references[k] * Beats + sink_beat])
        sink_differences[k]++;
    if (m_axis_tlast !== (sink_beat == Beats - 1))
      report_error($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, sink_beat));
    if (sink_beat == 0)
      sink_first_edge = edge_number;
    sink_beat++;
    if (sink_beat < Beats)
      return;

    sink_on = 1'b0;
    sink_last_edge = edge_number;
    sink_streams++;
    sink_throttle = 1'b0;
    sink_hold = 1'b0;
    if (sink_follow >= 0) begin
      start_stream(sink_follow, -1, -1);
      sink_follow = -1;
    end
  endfunction

  // ports are sampled a quarter period after the falling edge, for the coming rising edge
  function automatic void sample_streams();
    int edge_number;
    edge_number = edges + 1;

    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
      if (port_checking)
        report_error("s_axis_tready or m_axis_tvalid is unknown");
      return;
    end

    if (s_axis_tready !== ready_previous)
      ready_changes.push_back(edge_number);
    ready_previous = s_axis_tready;

    if (s_axis_tvalid && s_axis_tready) begin
      source_beat++;
      if (source_beat == Beats)
        source_on = 1'b0;
    end

    if (m_axis_tvalid) begin
      if (!sink_on)
        report_error("m_axis_tvalid is high with no unload expected");
      else if (m_axis_tready)
        take_beat(edge_number);
    end
  endfunction

  event sampled;

  initial
    forever begin
      @(negedge clk);
      drive_streams();
      #(ClkPs / 4000.0);
      sample_streams();
      -> sampled;
    end

  task automatic wait_edges(int count);
    int limit;
    limit = edges + count;
    while (edges < limit)
      @(sampled);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #(PclkPs / 4000.0);
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      report_error($sformatf("unknown pslverr or prdata at address %h", address));
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, string where);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      report_error($sformatf("%s: write of %h to address %h refused", where, data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      report_error($sformatf("read of address %h refused", address));
  endtask

  function automatic logic [31:0] status_bits(bit busy, bit done, bit current, bit load_active, bit unload_active,
                                               bit load_error);
    logic [31:0] status;
    status = '0;
    status[Busy] = busy;
    status[Done] = done;
    status[CoreReady] = 1'b1;
    status[Current] = current;
    status[LoadActive] = load_active;
    status[UnloadActive] = unload_active;
    status[LoadError] = load_error;
    return status;
  endfunction

  // core bits of STATUS lag the core by up to three pclk cycles
  task automatic check_status(string where, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] status;
    wait_pclk(4);
    read_register(AddrStatus, status);
    if ((status & mask) !== (expected & mask))
      report_error($sformatf("%s: STATUS %h, expected %h", where, status & mask, expected & mask));
  endtask

  task automatic wait_command(string where, int limit_pclk, output logic [31:0] status);
    int limit;
    limit = $rtoi($realtime * 1000.0 / PclkPs) + limit_pclk;
    do
      read_register(AddrStatus, status);
    while (status[Busy] && $realtime * 1000.0 / PclkPs < limit);
    if (status[Busy])
      report_error($sformatf("%s: command still busy after %0d pclk cycles", where, limit_pclk));
  endtask

  task automatic configure(int set, int count, string where);
    for (int slot = 0; slot < Slots; slot++)
      write_register(AddrCoef + 4 * slot, coef_sets[set * Slots + slot], where);
    write_register(AddrTimesteps, count, where);
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    #2.5;
    presetn = 1'b0;
    #(ResetMinimum);
    presetn = 1'b1;
  endtask

  // the register file takes this reset at the pclk edge at target_ps
  task automatic apb_reset_at(longint target_ps, string where);
    longint lead_ps;
    lead_ps = target_ps - 7 * PclkPs - now_ps();
    if (lead_ps < 0) begin
      report_error($sformatf("%s: APB reset planned %0d ps too late", where, -lead_ps));
      return;
    end
    #(lead_ps / 1000.0);
    @(posedge pclk);
    pclk_hold_ps = (target_ps - now_ps() - PclkPs) % PclkPs;
    #((target_ps - 2 * PclkPs - PclkPs / 4 - now_ps()) / 1000.0);
    presetn = 1'b0;
    #(ResetMinimum);
    presetn = 1'b1;
    if (apb_reset_ps != target_ps)
      report_error($sformatf("%s: APB reset taken at %0d ps, planned at %0d ps", where, apb_reset_ps, target_ps));
  endtask

  // expected STATUS
  bit expect_current = 1'b0;
  int current_vector = -1;

  task automatic read_current();
    logic [31:0] status;
    wait_pclk(4);
    read_register(AddrStatus, status);
    expect_current = status[Current];
  endtask

  // a load writes the buffer that is not current, which becomes current
  task automatic load(int vector, int tlast_beat, string where);
    int limit;
    source_vector = vector;
    source_last = tlast_beat;
    source_beat = 0;
    source_on = 1'b1;
    limit = edges + 2 * Beats;
    while (source_on && edges < limit)
      @(sampled);
    if (source_on) begin
      report_error($sformatf("%s: load stalled at beat %0d", where, source_beat));
      source_on = 1'b0;
    end
  endtask

  task automatic load_current(int vector, string where);
    int limit;
    load(vector, Beats - 1, where);
    limit = edges + 64;
    do
      @(sampled);
    while (!s_axis_tready && edges < limit);
    if (!s_axis_tready)
      report_error($sformatf("%s: s_axis_tready still low after the load", where));
    expect_current = !expect_current;
    current_vector = vector;
    check_status(where, status_bits(0, 0, expect_current, 0, 0, 0), ~(32'h1 << Done));
  endtask

  // a reported run; returns its s_axis_tready window
  task automatic run(int count, string where, output int window);
    logic [31:0] status;
    logic [31:0] completed;
    wait_pclk(4);
    ready_changes.delete();
    write_register(AddrControl, CommandStart, where);
    wait_command(where, 200 + count * 80, status);
    if (status !== status_bits(0, 1, expect_current ^ count[0], 0, 0, 0))
      report_error($sformatf("%s: STATUS %h at completion", where, status));
    read_register(AddrCompleted, completed);
    if (completed !== count)
      report_error($sformatf("%s: COMPLETED %h, expected %0d", where, completed, count));
    window = 0;
    if (ready_changes.size() == 2)
      window = ready_changes[1] - ready_changes[0];
    else
      report_error($sformatf("%s: s_axis_tready changed %0d times", where, ready_changes.size()));
    expect_current ^= count[0];
  endtask

  // a reported unload; differences are left in sink_differences
  task automatic unload(int reference, int other, int cleared, string where);
    logic [31:0] status;
    start_stream(reference, other, cleared);
    write_register(AddrControl, CommandUnload, where);
    wait_command(where, 200 + Beats / 10, status);
    if (sink_on) begin
      report_error($sformatf("%s: unload ended after %0d beats", where, sink_beat));
      sink_on = 1'b0;
    end
    if (status !== status_bits(0, 1, expect_current, 0, 0, 0))
      report_error($sformatf("%s: STATUS %h at completion", where, status));
  endtask

  task automatic unload_exact(int reference, string where);
    unload(reference, -1, -1, where);
    if (sink_differences[0] != 0)
      report_error($sformatf("%s: %0d beats differ from %s", where, sink_differences[0], vector_names[reference]));
  endtask

  function automatic string signed_ps(int value);
    return $sformatf("%s%0d ps", value >= 0 ? "+" : "", value);
  endfunction

  // run windows of the first start and of one timestep
  int first_window = 0;
  int second_window = 0;

  int start_cases = 0;
  int start_failed = 0;
  int unload_cases = 0;
  int unload_failed = 0;

  // Start B waits behind start A, whose completion an APB reset has
  // orphaned. A second APB reset is taken offset_ps from E1, the edge after
  // which s_axis_tready rises at A's end. B must be lost or run with its own
  // coefficients.
  task automatic queued_start(int offset_ps);
    logic [31:0] completed;
    int errors_before;
    int limit;
    int end_edge;
    longint end_ps;
    bit second_ran;
    string name;
    string outcome;
    errors_before = errors;
    name = $sformatf("queued start, reset at E1 %s", signed_ps(offset_ps));

    read_current();
    load_current(FlowLoad, {name, ", load"});
    configure(FirstSet, first_steps[0], name);
    wait_pclk(4);
    ready_changes.delete();
    write_register(AddrControl, CommandStart, {name, ", start A"});
    limit = edges + 200;
    while (ready_changes.size() == 0 && edges < limit)
      @(sampled);
    if (ready_changes.size() == 0) begin
      report_error($sformatf("%s: s_axis_tready did not fall for A", name));
      return;
    end
    end_edge = ready_changes[0] - 1 + first_window;
    end_ps = edge_time(end_edge);

    // orphan A, then queue B behind it
    wait_pclk(8);
    apb_reset();
    check_status({name, ", after the first reset"}, status_bits(0, 0, 0, 0, 0, 0), ~(32'h1 << Current));
    configure(SecondSet, 1, name);
    write_register(AddrControl, CommandStart, {name, ", start B"});
    check_status({name, ", B written"}, status_bits(1, 0, 0, 0, 0, 0), ~(32'h1 << Current));

    apb_reset_at(end_ps + offset_ps, name);

    // A's end, then B's run if it was taken
    wait_edges(end_edge + 16 + second_window - edges);
    second_ran = 1'b0;
    if (ready_changes.size() < 2 || ready_changes[1] != end_edge + 1) begin
      report_error($sformatf("%s: A's window closed at edge %0d, expected %0d", name,
                             ready_changes.size() < 2 ? 0 : ready_changes[1] - 1, end_edge));
    end else if (ready_changes.size() == 4) begin
      second_ran = 1'b1;
      if (ready_changes[2] - ready_changes[1] > 8)
        report_error($sformatf("%s: B started %0d edges after E1", name, ready_changes[2] - 1 - end_edge));
      if (ready_changes[3] - ready_changes[2] != second_window)
        report_error($sformatf("%s: B's window of %0d cycles, %0d in a clean run", name,
                               ready_changes[3] - ready_changes[2], second_window));
    end else if (ready_changes.size() != 2) begin
      report_error($sformatf("%s: s_axis_tready changed %0d times", name, ready_changes.size()));
    end
    expect_current ^= first_steps[0][0] ^ second_ran;

    // neither A nor B is reported
    check_status({name, ", after the second reset"}, status_bits(0, 0, expect_current, 0, 0, 0));
    read_register(AddrCompleted, completed);
    if (completed !== 0)
      report_error($sformatf("%s: COMPLETED %h after the second reset", name, completed));

    unload(FirstResult, SecondResult, ClearedResult, {name, ", unload"});
    if (sink_differences[0] == 0)
      outcome = vector_names[FirstResult];
    else if (sink_differences[1] == 0)
      outcome = vector_names[SecondResult];
    else if (sink_differences[2] == 0)
      outcome = vector_names[ClearedResult];
    else
      outcome = $sformatf("no reference, %0d beats differ from A's result and %0d from B's", sink_differences[0],
                          sink_differences[1]);
    if (sink_differences[second_ran] != 0)
      report_error($sformatf("%s: B %s, unload gives %s", name, second_ran ? "ran" : "did not run", outcome));

    start_cases++;
    if (errors != errors_before)
      start_failed++;
    $display("reset-queued: %s: B %s, unload gives %s, %0d errors", name, second_ran ? "ran" : "lost", outcome,
             errors - errors_before);
  endtask

  // Unload B waits behind unload A, whose completion an APB reset has
  // orphaned, and a load with a misplaced tlast waits for A's end. A's last
  // beat is held and taken at edge E, and a second APB reset is taken
  // offset_ps from E. B must be lost or sent whole, and load_error must stay
  // set.
  task automatic queued_unload(int offset_ps);
    logic [31:0] status;
    logic [31:0] completed;
    int errors_before;
    int limit;
    int streams;
    int end_edge;
    longint end_ps;
    int next_vector;
    string name;
    string outcome;
    errors_before = errors;
    name = $sformatf("queued unload, reset at E %s", signed_ps(offset_ps));
    next_vector = current_vector == SmallLoad ? ExtremeLoad : SmallLoad;

    read_current();
    streams = sink_streams;
    sink_throttle = 1'b1;
    sink_hold = 1'b1;
    sink_release = 0;
    sink_follow = next_vector;
    start_stream(current_vector, -1, -1);
    write_register(AddrControl, CommandUnload, {name, ", unload A"});
    load(next_vector, Beats / 2, {name, ", load"});
    check_status({name, ", after the load"}, status_bits(1, 0, expect_current, 1, 1, 1));

    // orphan A, then queue B behind it
    apb_reset();
    check_status({name, ", after the first reset"}, status_bits(0, 0, expect_current, 1, 1, 1));
    write_register(AddrControl, CommandUnload, {name, ", unload B"});
    check_status({name, ", B written"}, status_bits(1, 0, expect_current, 1, 1, 1));

    limit = edges + 3 * Beats;
    while (sink_beat < Beats - 1 && edges < limit)
      @(sampled);
    if (sink_beat != Beats - 1 || sink_streams != streams)
      report_error($sformatf("%s: A stopped at beat %0d", name, sink_beat));
    end_edge = edges + 140;
    end_ps = edge_time(end_edge);
    sink_release = end_edge;

    apb_reset_at(end_ps + offset_ps, name);

    // A's last beat, then B if it was taken
    wait_edges(end_edge + 64 - edges);
    if (sink_streams != streams + 1 || sink_last_edge != end_edge)
      report_error($sformatf("%s: A's last beat taken at edge %0d, planned at %0d", name, sink_last_edge, end_edge));
    expect_current = !expect_current;
    if (sink_on && sink_beat == 0) begin
      sink_on = 1'b0;
      sink_follow = -1;
      outcome = "lost";
    end else begin
      limit = edges + Beats + 64;
      while (sink_on && edges < limit)
        @(sampled);
      if (sink_on) begin
        report_error($sformatf("%s: B stopped after %0d beats", name, sink_beat));
        sink_on = 1'b0;
      end else if (sink_differences[0] != 0) begin
        report_error($sformatf("%s: B sent, %0d beats differ from the %s", name, sink_differences[0],
                               vector_names[next_vector]));
      end
      outcome = $sformatf("sent from edge E + %0d", sink_first_edge - end_edge);
    end
    current_vector = next_vector;

    // load_error stays set, and neither A nor B is reported
    check_status({name, ", after the second reset"}, status_bits(0, 0, expect_current, 0, 0, 1));
    read_register(AddrCompleted, completed);
    if (completed !== 0)
      report_error($sformatf("%s: COMPLETED %h after the second reset", name, completed));
    read_register(AddrStatus, status);

    // a start of 0 timesteps clears load_error
    write_register(AddrTimesteps, 0, name);
    wait_pclk(4);
    write_register(AddrControl, CommandStart, {name, ", start of 0"});
    wait_command({name, ", start of 0"}, 40, completed);
    check_status({name, ", start of 0"}, status_bits(0, 1, expect_current, 0, 0, 0));

    unload_cases++;
    if (errors != errors_before)
      unload_failed++;
    $display("reset-queued: %s: B %s, load_error %b, %0d errors", name, outcome, status[LoadError],
             errors - errors_before);
  endtask

  task automatic read_vectors(string folder);
    string files [Vectors];
    files = '{"tests/cases/top_flow_load.hex", {folder, "/first_result.hex"}, {folder, "/second_result.hex"},
              {folder, "/cleared_result.hex"}, "tests/cases/top_small_load.hex",
              "tests/cases/top_extreme_load.hex"};
    for (int vector = 0; vector < Vectors; vector++) begin
      vector_beats[(vector + 1) * Beats - 1] = 'x;
      $readmemh(files[vector], vector_beats, vector * Beats, (vector + 1) * Beats - 1);
      if ($isunknown(vector_beats[(vector + 1) * Beats - 1])) begin
        report_error($sformatf("%s could not be read", files[vector]));
        finish();
      end
    end
    coef_sets[Slots - 1] = 'x;
    coef_sets[2 * Slots - 1] = 'x;
    first_steps[0] = 'x;
    $readmemh("tests/cases/top_flow_coef.hex", coef_sets, 0, Slots - 1);
    $readmemh({folder, "/second_coef.hex"}, coef_sets, Slots, 2 * Slots - 1);
    $readmemh({folder, "/first_steps.hex"}, first_steps);
    if ($isunknown(coef_sets[Slots - 1]) || $isunknown(coef_sets[2 * Slots - 1]) || $isunknown(first_steps[0])) begin
      report_error($sformatf("the coefficients or the count in %s could not be read", folder));
      finish();
    end
  endtask

  task automatic finish();
    if (source_on || sink_on)
      report_error("streams left open");
    $display("reset-queued: %0d cases, %0d failed: queued start %0d of %0d, queued unload %0d of %0d",
             start_cases + unload_cases, start_failed + unload_failed, start_failed, start_cases, unload_failed,
             unload_cases);
    if (errors == 0) begin
      $display("reset-queued: pass");
    end else begin
      $error("lbm_top_reset_queued_tb: %0d errors", errors);
      $display("reset-queued: fail, %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  initial begin
    #(WatchdogNs);
    report_error("watchdog expired");
    finish();
  end

  initial begin
    logic [31:0] data;
    string folder;
    int first_cycle;
    int last_cycle;

    $timeformat(-9, 3, " ns", 14);
    folder = "build/checks/lbm_top/reset_queued";

    // the second reset from six clk cycles before the end of the first command to eight after
    first_cycle = -6;
    last_cycle = 8;
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("first_cycle=%d", first_cycle));
    void'($value$plusargs("last_cycle=%d", last_cycle));
    read_vectors(folder);

    // both resets from time 0
    #(60.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(8);
    port_checking = 1'b1;
    read_register(AddrId, data);
    if (data[31:8] !== 24'h4C42_01)
      report_error($sformatf("ID reads %h", data));
    read_current();

    // clean runs of A and B give both references and both windows
    load_current(FlowLoad, "clean load");
    configure(FirstSet, first_steps[0], "clean A");
    run(first_steps[0], "clean A", first_window);
    unload_exact(FirstResult, "clean A result");
    configure(SecondSet, 1, "clean B");
    run(1, "clean B", second_window);
    unload_exact(SecondResult, "clean B result");
    $display("reset-queued: %0d tiles, A runs %0d timesteps in a window of %0d cycles, B one in %0d", data[7:0],
             first_steps[0], first_window, second_window);
    if (first_window == 0 || second_window == 0)
      finish();

    for (int cycle = first_cycle; cycle <= last_cycle; cycle++)
      for (int phase = 0; phase < Phases; phase++)
        queued_start(cycle * ClkPs + PhaseOffsetPs + phase * (ClkPs / Phases));

    load_current(SmallLoad, "first load of the queued unloads");
    for (int cycle = first_cycle; cycle <= last_cycle; cycle++)
      for (int phase = 0; phase < Phases; phase++)
        queued_unload(cycle * ClkPs + PhaseOffsetPs + phase * (ClkPs / Phases));

    if (start_cases == 0 || unload_cases == 0)
      report_error("the sweep holds no case of a kind");
    finish();
  end

endmodule
