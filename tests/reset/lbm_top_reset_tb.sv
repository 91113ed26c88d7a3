`timescale 1ns/1ps

module lbm_top_reset_tb;

  localparam int Beats = 2432;
  localparam int Slots = 15;
  localparam real PclkPeriod = 10.0;
  localparam real ResetMinimum = 40.0;
  localparam real WatchdogNs = 2000000.0;
  localparam int MaxErrors = 12;

  // a reset acts at the third edge that sees its port low, after the
  // two-flip-flop synchronizer; the ports may take one more edge to open
  localparam int SyncEdges = 2;
  localparam int ReadyEdges = SyncEdges + 1;

  localparam int Extreme = 0;
  localparam int Small = 1;
  localparam int Scenarios = 2;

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
  localparam int Refused = 9;
  localparam int Dropped = 10;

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
  string        scenario_names [Scenarios] = '{"extreme", "small"};
  logic [255:0] load_beats [Scenarios * Beats];
  logic [255:0] result_beats [Scenarios * Beats];
  logic [15:0]  coef_slots [Scenarios * Slots];
  logic [15:0]  step_counts [Scenarios];

  int  seed = 1;
  real period_ns = 0.68;
  int  late = 12;
  int  errors = 0;
  int  tiles = 0;
  int  edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.0 + 0.37 * (seed % 23));
    forever #(PclkPeriod / 2.0) pclk = ~pclk;
  end

  string first_error = "";

  function automatic void report_error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MaxErrors)
      $display("reset-late: error at %t: %s", $realtime, message);
  endfunction

  // edges that have seen rst_n low, or high since its release
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int reset_act_edge = 0;

  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      core_run_edges = 0;
      if (core_reset_edges == SyncEdges + 1)
        reset_act_edge = edges;
    end else begin
      core_reset_edges = 0;
      core_run_edges++;
    end
  end

  // stream source and sink
  bit source_on = 1'b0;
  int source_scenario = 0;
  int source_beat = 0;
  bit sink_on = 1'b0;
  int sink_scenario = 0;
  int sink_beat = 0;
  int sink_errors = 0;

  // s_axis_tready window of a run, by the edge that sees each level first
  bit watch_run = 1'b0;
  int fall_edge = 0;
  int rise_edge = 0;
  bit port_checking = 1'b0;

  task automatic drive_streams();
    s_axis_tvalid = source_on;
    if (source_on) begin
      s_axis_tdata = load_beats[source_scenario * Beats + source_beat];
      s_axis_tlast = source_beat == Beats - 1;
    end else begin
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end
  endtask

  function automatic void check_unload_beat();
    logic [255:0] expected;
    expected = result_beats[sink_scenario * Beats + sink_beat];
    if (m_axis_tdata !== expected) begin
      sink_errors++;
      if (sink_errors <= 3)
        report_error($sformatf("unload of the %s result, beat %0d differs", scenario_names[sink_scenario], sink_beat));
    end
    if (m_axis_tlast !== (sink_beat == Beats - 1))
      report_error($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, sink_beat));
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

    // reset window and release
    if (core_reset_edges >= SyncEdges) begin
      if (s_axis_tready)
        report_error($sformatf("s_axis_tready is high at edge %0d of the core reset", core_reset_edges + 1));
      if (m_axis_tvalid)
        report_error($sformatf("m_axis_tvalid is high at edge %0d of the core reset", core_reset_edges + 1));
      return;
    end
    if (port_checking && core_run_edges == ReadyEdges && !s_axis_tready)
      report_error($sformatf("s_axis_tready is low at edge %0d after the core reset", core_run_edges + 1));

    if (watch_run) begin
      if (fall_edge == 0 && !s_axis_tready)
        fall_edge = edge_number;
      if (fall_edge != 0 && rise_edge == 0 && s_axis_tready)
        rise_edge = edge_number;
    end

    if (s_axis_tvalid && s_axis_tready) begin
      source_beat++;
      if (source_beat == Beats)
        source_on = 1'b0;
    end

    if (m_axis_tvalid) begin
      if (!sink_on) begin
        report_error("m_axis_tvalid is high with no unload command");
      end else if (m_axis_tready) begin
        check_unload_beat();
        sink_beat++;
        if (sink_beat == Beats)
          sink_on = 1'b0;
      end
    end
  endfunction

  event sampled;

  initial
    forever begin
      @(negedge clk);
      drive_streams();
      #(period_ns / 4.0);
      sample_streams();
      -> sampled;
    end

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
      #(PclkPeriod / 4.0);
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

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      report_error($sformatf("write of %h to address %h refused", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      report_error($sformatf("read of address %h refused", address));
  endtask

  // expected buffer roles and completion
  bit expect_current = 1'b0;
  bit expect_done = 1'b0;
  bit expect_dropped = 1'b0;

  task automatic check_status(string where, logic [31:0] expected);
    logic [31:0] status;
    wait_pclk(4);
    read_register(AddrStatus, status);
    if (status !== expected)
      report_error($sformatf("%s: STATUS %h, expected %h", where, status, expected));
  endtask

  function automatic logic [31:0] idle_status();
    logic [31:0] status;
    status = '0;
    status[Done] = expect_done;
    status[CoreReady] = 1'b1;
    status[Current] = expect_current;
    status[Dropped] = expect_dropped;
    return status;
  endfunction

  task automatic configure(int scenario);
    for (int slot = 0; slot < Slots; slot++)
      write_register(AddrCoef + 4 * slot, coef_slots[scenario * Slots + slot]);
  endtask

  task automatic wait_command(string where, int limit_pclk, output logic [31:0] status);
    int limit;
    limit = $rtoi($realtime / PclkPeriod) + limit_pclk;
    do
      read_register(AddrStatus, status);
    while (status[Busy] && $realtime / PclkPeriod < limit);
    if (status[Busy])
      report_error($sformatf("%s: command still busy after %0d pclk cycles", where, limit_pclk));
  endtask

  // a load writes the buffer that is not current, which becomes current
  task automatic load(int scenario, string where);
    int limit;
    source_scenario = scenario;
    source_beat = 0;
    source_on = 1'b1;
    limit = edges + 2 * Beats;
    while (source_on && edges < limit)
      @(sampled);
    if (source_on) begin
      report_error($sformatf("%s: load stalled at beat %0d", where, source_beat));
      source_on = 1'b0;
    end
    limit = edges + 64;
    do
      @(sampled);
    while (!s_axis_tready && edges < limit);
    if (!s_axis_tready)
      report_error($sformatf("%s: s_axis_tready still low after the load", where));
    expect_current = !expect_current;
    check_status(where, idle_status());
  endtask

  // a run of count timesteps; returns its s_axis_tready low window
  task automatic run(int count, string where, output int window);
    logic [31:0] status;
    logic [31:0] completed;
    wait_pclk(4);
    write_register(AddrTimesteps, count);
    fall_edge = 0;
    rise_edge = 0;
    watch_run = 1'b1;
    write_register(AddrControl, CommandStart);
    wait_command(where, 200 + count * 80, status);
    watch_run = 1'b0;
    if (!status[Done] || status[Refused] || status[Dropped])
      report_error($sformatf("%s: STATUS %h at completion", where, status));
    read_register(AddrCompleted, completed);
    if (completed !== count)
      report_error($sformatf("%s: COMPLETED %h, expected %0d", where, completed, count));
    window = rise_edge - fall_edge;
    if (fall_edge == 0 || rise_edge == 0)
      report_error($sformatf("%s: no s_axis_tready window seen", where));
    if (count % 2 == 1)
      expect_current = !expect_current;
    expect_done = 1'b1;
    expect_dropped = 1'b0;
    check_status(where, idle_status());
  endtask

  task automatic unload(int scenario, string where);
    logic [31:0] status;
    sink_scenario = scenario;
    sink_beat = 0;
    sink_errors = 0;
    sink_on = 1'b1;
    write_register(AddrControl, CommandUnload);
    wait_command(where, 200 + Beats / 10, status);
    if (sink_on || sink_beat != Beats)
      report_error($sformatf("%s: unload ended after %0d beats", where, sink_beat));
    sink_on = 1'b0;
    if (!status[Done] || status[Refused] || status[Dropped])
      report_error($sformatf("%s: STATUS %h at completion", where, status));
    expect_done = 1'b1;
    expect_dropped = 1'b0;
    check_status(where, idle_status());
  endtask

  task automatic wait_core_ready(string where, output logic [31:0] status);
    int limit;
    limit = $rtoi($realtime / PclkPeriod) + 40;
    do
      read_register(AddrStatus, status);
    while ((!status[CoreReady] || status[Busy]) && $realtime / PclkPeriod < limit);
    if (!status[CoreReady])
      report_error($sformatf("%s: core_ready did not return", where));
  endtask

  // run windows of one and two timesteps, from reference runs
  int window_one = 0;
  int window_two = 0;

  // Buffer A must be current and hold the scenario's load, so that the run
  // cut by the reset reads A and A is current again after the reset.
  task automatic load_into_a(int scenario, string where);
    if (!expect_current)
      load(scenario, where);
    load(scenario, where);
  endtask

  // One case: a run of count timesteps is cut by a core reset that acts at
  // edge offset from the first edge of its s_axis_tready window. The kept
  // buffer and a fresh load must then both give the reference result.
  task automatic reset_case(string name, int scenario, int count, int offset);
    logic [31:0] status;
    logic [31:0] completed;
    int target;
    int limit;
    int window;
    int errors_before;
    errors_before = errors;

    // Each case starts from the buffer roles that STATUS shows, so that a
    // failing case is not counted again in the next.
    wait_pclk(4);
    read_register(AddrStatus, status);
    expect_current = status[Current];
    expect_done = status[Done];
    expect_dropped = status[Dropped];

    load_into_a(scenario, {name, " load"});
    configure(scenario);
    write_register(AddrTimesteps, count);
    wait_pclk(4);
    fall_edge = 0;
    rise_edge = 0;
    watch_run = 1'b1;
    write_register(AddrControl, CommandStart);
    limit = edges + 200;
    while (fall_edge == 0 && edges < limit)
      @(sampled);
    if (fall_edge == 0) begin
      report_error($sformatf("%s: s_axis_tready did not fall for the start", name));
      return;
    end

    // rst_n falls between edges target - 3 and target - 2
    target = fall_edge + offset;
    if (edges >= target - SyncEdges - 1)
      report_error($sformatf("%s: reset edge %0d already passed", name, target));
    while (edges < target - SyncEdges - 1)
      @(sampled);
    rst_n = 1'b0;
    #(ResetMinimum);
    rst_n = 1'b1;
    watch_run = 1'b0;
    if (reset_act_edge != target)
      report_error($sformatf("%s: reset acted at edge %0d, not %0d", name, reset_act_edge, target));
    expect_current = 1'b0;

    // exactly one outcome, and done only for a run that reached its end
    wait_core_ready(name, status);
    if (status[Done] == status[Dropped])
      report_error($sformatf("%s: STATUS %h after the reset, not one of done and dropped", name, status));
    if (status[Done]) begin
      read_register(AddrCompleted, completed);
      if (offset < (count == 1 ? window_one : window_two) || completed !== count)
        report_error($sformatf("%s: done after the reset at edge %0d of the run, COMPLETED %h", name, offset, completed));
    end
    expect_done = status[Done];
    expect_dropped = status[Dropped];
    check_status({name, " after the reset"}, idle_status());

    // the kept buffer, then a fresh load
    run(step_counts[scenario], {name, " run from the kept buffer"}, window);
    check_window(name, step_counts[scenario], window);
    unload(scenario, {name, " kept buffer result"});
    load(scenario, {name, " fresh load"});
    run(step_counts[scenario], {name, " run from a fresh load"}, window);
    check_window(name, step_counts[scenario], window);
    unload(scenario, {name, " fresh load result"});

    $display("reset-late: %s, reset at edge %0d of the run: %s, %0d errors", name, offset,
             status[Done] ? "done" : "dropped", errors - errors_before);
  endtask

  function automatic void check_window(string name, int count, int window);
    int expected;
    expected = count == 1 ? window_one : window_two;
    if (window != expected)
      report_error($sformatf("%s: run of %0d timesteps took %0d cycles, %0d before the reset", name, count, window, expected));
  endfunction

  task automatic read_scenarios();
    for (int scenario = 0; scenario < Scenarios; scenario++) begin
      string prefix;
      prefix = {"tests/cases/top_", scenario_names[scenario]};
      load_beats[(scenario + 1) * Beats - 1] = '1;
      result_beats[(scenario + 1) * Beats - 1] = '1;
      coef_slots[(scenario + 1) * Slots - 1] = 16'hDEAD;
      step_counts[scenario] = 16'hDEAD;
      $readmemh({prefix, "_load.hex"}, load_beats, scenario * Beats, (scenario + 1) * Beats - 1);
      $readmemh({prefix, "_result.hex"}, result_beats, scenario * Beats, (scenario + 1) * Beats - 1);
      $readmemh({prefix, "_coef.hex"}, coef_slots, scenario * Slots, (scenario + 1) * Slots - 1);
      $readmemh({prefix, "_steps.hex"}, step_counts, scenario, scenario);
      if (load_beats[(scenario + 1) * Beats - 1] === '1 || result_beats[(scenario + 1) * Beats - 1] === '1
          || coef_slots[(scenario + 1) * Slots - 1] === 16'hDEAD || step_counts[scenario] === 16'hDEAD) begin
        report_error($sformatf("scenario %s could not be read", scenario_names[scenario]));
        finish();
      end
    end
  endtask

  task automatic finish();
    if (source_on || sink_on)
      report_error("streams left open");
    if (errors == 0) begin
      $display("reset-late: pass");
    end else begin
      $error("lbm_top_reset_tb: %0d errors", errors);
      $display("reset-late: fail, %0d errors, first: %s", errors, first_error);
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
    int timestep;

    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("late=%d", late));
    read_scenarios();
    if (step_counts[Extreme] != 1 || step_counts[Small] != 2)
      report_error($sformatf("the cases need runs of one and two timesteps, the files give %0d and %0d",
                             step_counts[Extreme], step_counts[Small]));

    // both resets from time 0
    #(60.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_ready("power-up", data);
    port_checking = 1'b1;
    read_register(AddrId, data);
    tiles = data[7:0];
    if (data[31:8] !== 24'h4C42_01)
      report_error($sformatf("ID reads %h", data));

    // reference runs give the windows of one and two timesteps
    configure(Extreme);
    load(Extreme, "extreme load");
    run(1, "extreme run", window_one);
    unload(Extreme, "extreme result");
    configure(Small);
    load(Small, "small load");
    run(2, "small run", window_two);
    unload(Small, "small result");
    timestep = window_two - window_one;
    $display("reset-late: %0d tiles, run windows of %0d and %0d cycles, timestep %0d cycles", tiles, window_one,
             window_two, timestep);
    if (timestep < 2048 / tiles)
      report_error($sformatf("timestep of %0d cycles", timestep));

    // The end of the first timestep lies at the same offset in runs of one
    // and two timesteps: edge window_one of the window is the first edge
    // after the last write of that timestep has landed.
    reset_case("one timestep, middle", Extreme, 1, window_one / 2);
    for (int back = late; back >= 0; back--)
      reset_case($sformatf("one timestep, end - %0d", back), Extreme, 1, window_one - back);
    reset_case("first of two timesteps, middle", Small, 2, window_one / 2);
    for (int back = late; back >= 0; back--)
      reset_case($sformatf("first of two timesteps, end - %0d", back), Small, 2, window_one - back);

    finish();
  end

endmodule
