`timescale 1ns/1ps

module lbm_top_tb;

  localparam int Beats = 2432;
  localparam int Slots = 15;
  localparam int FileScenarios = 4;
  localparam int Scenarios = 5;
  localparam int GroupSize = 256;
  localparam int MaxTileCases = 4096;
  localparam real PclkPeriod = 10.0;
  localparam real ResetMinimum = 40.0;
  localparam real WatchdogNs = 60000.0;
  localparam int MaxErrors = 12;

  // a reset is applied at the third edge that sees its port low, so no
  // transfer may be offered at that edge; after the release the bench allows
  // the first cycle out of reset and one register stage
  localparam int SyncEdges = 2;
  localparam int ReadyEdges = SyncEdges + 1;

  // bench bound on the start crossing, from the write's pclk edge to the
  // fall of s_axis_tready, two pclk periods and the synchronizer
  localparam int StartBound = 32;

  localparam int Small = 0;
  localparam int Extreme = 1;
  localparam int Flow = 2;
  localparam int Zero = 3;
  localparam int TileCases = 4;

  localparam int CX [19] = '{0, 1, -1, 0, 0, 0, 0, 1, -1, 1, -1, 1, -1, 1, -1, 0, 0, 0, 0};
  localparam int CY [19] = '{0, 0, 0, 1, -1, 0, 0, 1, -1, -1, 1, 0, 0, 0, 0, 1, -1, 1, -1};
  localparam int CZ [19] = '{0, 0, 0, 0, 0, 1, -1, 0, 0, 0, 0, 1, -1, -1, 1, 1, -1, -1, 1};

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
  localparam int Refused = 9;
  localparam int Dropped = 10;

  localparam logic [31:0] CommandStart = 32'h1;
  localparam logic [31:0] CommandUnload = 32'h2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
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
  logic         scan_en = 1'b0;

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
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      ()
  );

  // scenario files
  string        scenario_names [Scenarios] = '{"small", "extreme", "flow", "zero", "tile vectors"};
  logic [255:0] load_beats [Scenarios * Beats];
  logic [255:0] result_beats [Scenarios * Beats];
  logic [15:0]  coef_slots [Scenarios * Slots];
  logic [15:0]  step_counts [Scenarios];

  string test = "workload";
  int    seed = 1;
  real   period_ns = 0.68;
  int    errors = 0;
  int    tiles = 0;

  int edges = 0;
  int pedges = 0;

  // clocks, pclk with a seed-dependent phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.0 + 0.37 * (seed % 23));
    forever #(PclkPeriod / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    edges++;

  always @(posedge pclk)
    pedges++;

  function automatic void report_error(string message);
    errors++;
    if (errors <= MaxErrors)
      $display("BENCH FAIL %t: %s", $realtime, message);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++)
      bits[32*word +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [255:0] expected_beat(int scenario, bit result, int beat);
    return result ? result_beats[scenario * Beats + beat] : load_beats[scenario * Beats + beat];
  endfunction

  // stream source
  bit source_on = 1'b0;
  int source_scenario = 0;
  int source_beat = 0;
  int source_gap = 0;
  int source_tlast_beat = Beats - 1;
  bit source_offered = 1'b0;
  int load_first_edge = 0;
  bit load_running = 1'b0;

  // stream sink
  bit           sink_on = 1'b0;
  int           sink_scenario = 0;
  bit           sink_result = 1'b0;
  int           sink_beat = 0;
  int           sink_stall = 0;
  int           sink_drop_period = 0;
  bit           sink_hold = 1'b0;
  bit           sink_waiting = 1'b0;
  logic [256:0] sink_waiting_beat = '0;
  int           unload_last_edge = 0;
  int           sink_errors = 0;

  // s_axis_tready windows and rules
  bit ready_previous = 1'b0;
  int ready_falls = 0;
  int ready_rises = 0;
  int ready_fall_edge = 0;
  int ready_window = 0;
  real ready_fall_time = 0.0;
  real ready_rise_time = 0.0;
  bit ready_hold_high = 1'b0;
  bit start_pending = 1'b0;
  bit ready_low_next = 1'b0;
  bit ready_low_unload = 1'b0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  // edges that have seen each reset port low, or high since its release
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int apb_reset_edges = 0;
  int apb_run_edges = 0;

  always @(posedge clk)
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      core_run_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_run_edges++;
    end

  always @(posedge pclk)
    if (presetn === 1'b0) begin
      apb_reset_edges++;
      apb_run_edges = 0;
    end else begin
      apb_reset_edges = 0;
      apb_run_edges++;
    end

  task automatic arm_source(int scenario, int gap);
    source_scenario = scenario;
    source_beat = 0;
    source_gap = gap;
    source_offered = 1'b0;
    source_tlast_beat = Beats - 1;
    source_on = 1'b1;
  endtask

  task automatic arm_sink(int scenario, bit result, int stall);
    sink_scenario = scenario;
    sink_result = result;
    sink_beat = 0;
    sink_stall = stall;
    sink_drop_period = 0;
    sink_hold = 1'b0;
    sink_waiting = 1'b0;
    sink_on = 1'b1;
  endtask

  function automatic void abort_streams();
    source_on = 1'b0;
    source_offered = 1'b0;
    load_running = 1'b0;
    sink_on = 1'b0;
    sink_waiting = 1'b0;
    ready_hold_high = 1'b0;
    ready_low_next = 1'b0;
    ready_low_unload = 1'b0;
  endfunction

  task automatic drive_streams();
    if (!source_on)
      s_axis_tvalid = 1'b0;
    else if (!source_offered)
      s_axis_tvalid = $urandom_range(0, 99) >= source_gap;
    if (s_axis_tvalid) begin
      s_axis_tdata = load_beats[source_scenario * Beats + source_beat];
      s_axis_tlast = source_beat == source_tlast_beat;
    end else begin
      s_axis_tdata = random_beat();
      s_axis_tlast = $urandom_range(0, 1);
    end

    if (sink_hold)
      m_axis_tready = 1'b0;
    else if (sink_drop_period > 0)
      m_axis_tready = (edges % sink_drop_period) != 0;
    else
      m_axis_tready = $urandom_range(0, 99) >= sink_stall;
  endtask

  function automatic void check_unload_beat(int beat);
    logic [255:0] expected;
    expected = expected_beat(sink_scenario, sink_result, beat);
    if (m_axis_tdata !== expected) begin
      sink_errors++;
      report_error($sformatf("unload of %s %s, beat %0d differs", scenario_names[sink_scenario], sink_result ? "result" : "load", beat));
      if (sink_errors <= 3)
        for (int word = 0; word < 2; word++)
          if (m_axis_tdata[128*word +: 128] !== expected[128*word +: 128])
            $display("  word %0d (address %0d, direction %0d): got %h expected %h", 2 * beat + word, (2 * beat + word) / 19, (2 * beat + word) % 19, m_axis_tdata[128*word +: 128], expected[128*word +: 128]);
    end
    if (m_axis_tlast !== (beat == Beats - 1))
      report_error($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, beat));
  endfunction

  // ports are sampled a quarter period after the falling edge, for the coming rising edge
  function automatic void sample_streams();
    int edge_number;
    logic [256:0] beat_word;
    edge_number = edges + 1;

    // the coming edge applies the core reset; outputs are judged once the
    // first reset has acted
    if (core_reset_edges == SyncEdges)
      abort_streams();
    if (core_reset_edges > SyncEdges)
      core_checking = 1'b1;
    if (!core_checking)
      return;

    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
      report_error("s_axis_tready or m_axis_tvalid is unknown");
      return;
    end
    if (core_reset_edges >= SyncEdges) begin
      if (s_axis_tready)
        report_error($sformatf("s_axis_tready is high at edge %0d of the core reset", core_reset_edges + 1));
      if (m_axis_tvalid)
        report_error($sformatf("m_axis_tvalid is high at edge %0d of the core reset", core_reset_edges + 1));
      ready_previous = s_axis_tready;
      return;
    end
    if (core_run_edges == ReadyEdges) begin
      if (!s_axis_tready)
        report_error($sformatf("s_axis_tready is low at edge %0d after the core reset", core_run_edges + 1));
      ready_hold_high = 1'b1;
    end

    // tready rules
    if (rst_n === 1'b1) begin
      if (load_running && !s_axis_tready)
        report_error($sformatf("s_axis_tready fell within a load, after beat %0d", source_beat));
      else if (ready_hold_high && !start_pending && !s_axis_tready)
        report_error("s_axis_tready fell with no start, reset or finished load");
      if (ready_low_next && s_axis_tready)
        report_error("s_axis_tready is high in the cycle after the last beat of a load");
      if (ready_low_unload && s_axis_tready)
        report_error("s_axis_tready rose before the unload in progress had ended");
    end
    ready_low_next = 1'b0;
    if (s_axis_tready && !ready_previous) begin
      ready_rises++;
      ready_window = edge_number - ready_fall_edge;
      ready_rise_time = $realtime;
    end
    if (!s_axis_tready && ready_previous) begin
      ready_falls++;
      ready_fall_edge = edge_number;
      ready_fall_time = $realtime;
    end
    ready_previous = s_axis_tready;

    // load beats
    if (s_axis_tvalid && s_axis_tready) begin
      if (source_beat == 0) begin
        load_first_edge = edge_number;
        load_running = 1'b1;
      end
      source_beat++;
      source_offered = 1'b0;
      if (source_beat == Beats) begin
        source_on = 1'b0;
        load_running = 1'b0;
        ready_hold_high = 1'b0;
        ready_low_next = 1'b1;
        ready_low_unload = sink_on;
      end
    end else begin
      source_offered = s_axis_tvalid;
    end

    // unload beats
    if (m_axis_tvalid) begin
      beat_word = {m_axis_tlast, m_axis_tdata};
      if (!sink_on) begin
        report_error("m_axis_tvalid is high with no unload command");
      end else begin
        if (sink_waiting && beat_word !== sink_waiting_beat)
          report_error($sformatf("m_axis beat %0d changed before it was taken", sink_beat));
        if (m_axis_tready) begin
          check_unload_beat(sink_beat);
          sink_beat++;
          sink_waiting = 1'b0;
          if (sink_beat == Beats) begin
            sink_on = 1'b0;
            unload_last_edge = edge_number;
            ready_low_unload = 1'b0;
          end
        end else begin
          sink_waiting = 1'b1;
          sink_waiting_beat = beat_word;
        end
      end
    end else begin
      if (sink_waiting && rst_n === 1'b1)
        report_error($sformatf("m_axis_tvalid fell before beat %0d was taken", sink_beat));
      sink_waiting = 1'b0;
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

  // pready follows the APB reset alone
  initial
    forever begin
      @(negedge pclk);
      #(PclkPeriod / 4.0);
      if (apb_reset_edges > SyncEdges)
        apb_checking = 1'b1;
      if (apb_checking) begin
        if (apb_reset_edges >= SyncEdges && apb_pready !== 1'b0)
          report_error($sformatf("apb_pready is not low at edge %0d of the APB reset", apb_reset_edges + 1));
        if (apb_run_edges >= ReadyEdges && apb_pready !== 1'b1)
          report_error("apb_pready is not high out of reset");
      end
    end

  // APB master, one access at a time
  int    access_edge = 0;
  bit    access_hook = 1'b0;
  int    hook_scenario = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;

    // a load may be made to meet this access
    if (access_hook) begin
      access_hook = 1'b0;
      arm_source(hook_scenario, 0);
    end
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
    access_edge = edges;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address & 12'hFFC)
      AddrId:        return "ID";
      AddrControl:   return "CONTROL";
      AddrStatus:    return "STATUS";
      AddrTimesteps: return "TIMESTEPS";
      AddrCompleted: return "COMPLETED";
      default:
        if ((address & 12'hFFC) >= AddrCoef && (address & 12'hFFC) < AddrCoef + 4 * Slots)
          return $sformatf("COEF%0d", ((address & 12'hFFC) - AddrCoef) / 4);
        else
          return $sformatf("address %h", address);
    endcase
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error !== expect_error)
      report_error($sformatf("write of %h to %s: pslverr %b, expected %b", data, register_name(address), error, expect_error));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      report_error($sformatf("read of %s refused", register_name(address)));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      report_error($sformatf("%s reads %h, expected %h", register_name(address), data, expected));
  endtask

  // expected register file and status
  logic [15:0] timesteps_value = '0;
  logic [15:0] coef_value [Slots];
  logic [15:0] completed_value = '0;
  bit          expect_done = 1'b0;
  bit          expect_refused = 1'b0;
  bit          expect_dropped = 1'b0;
  bit          expect_load_error = 1'b0;
  bit          expect_current = 1'b0;

  function automatic logic [31:0] expected_status();
    logic [31:0] status;
    status = '0;
    status[Done] = expect_done;
    status[CoreReady] = 1'b1;
    status[Current] = expect_current;
    status[LoadError] = expect_load_error;
    status[Refused] = expect_refused;
    status[Dropped] = expect_dropped;
    return status;
  endfunction

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // main-thread waits in the core domain step with the port samples
  task automatic wait_clk(int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_load_beat(int beat, string where);
    int limit;
    limit = edges + 8 * Beats;
    while (source_beat < beat && edges < limit)
      @(sampled);
    if (source_beat < beat)
      report_error($sformatf("%s: load stalled at beat %0d", where, source_beat));
  endtask

  task automatic wait_unload_beat(int beat, string where);
    int limit;
    limit = edges + 8 * Beats;
    while (sink_beat < beat && edges < limit)
      @(sampled);
    if (sink_beat < beat)
      report_error($sformatf("%s: unload stalled at beat %0d", where, sink_beat));
  endtask

  task automatic wait_tready(bit level, string where);
    int limit;
    limit = edges + 4000;
    while (ready_previous !== level && edges < limit)
      @(sampled);
    if (ready_previous !== level)
      report_error($sformatf("%s: s_axis_tready not %b after 4000 cycles", where, level));
  endtask

  // status of an idle subsystem, after the synchronizers have settled
  task automatic check_status(string where);
    logic [31:0] status;
    wait_pclk(4);
    read_register(AddrStatus, status);
    if (status !== expected_status())
      report_error($sformatf("%s: STATUS %h, expected %h", where, status, expected_status()));
  endtask

  task automatic check_registers(string where);
    check_register(AddrTimesteps, {16'h0, timesteps_value});
    for (int slot = 0; slot < Slots; slot++)
      check_register(AddrCoef + 4 * slot, {16'h0, coef_value[slot]});
    check_register(AddrCompleted, {16'h0, completed_value});
  endtask

  function automatic void clear_register_model();
    timesteps_value = '0;
    for (int slot = 0; slot < Slots; slot++)
      coef_value[slot] = '0;
    completed_value = '0;
    expect_done = 1'b0;
    expect_refused = 1'b0;
    expect_dropped = 1'b0;
  endfunction

  task automatic configure(int scenario, int count);
    write_register(AddrTimesteps, count, 1'b0);
    timesteps_value = count;
    for (int slot = 0; slot < Slots; slot++) begin
      write_register(AddrCoef + 4 * slot, {$urandom_range(0, 65535), coef_slots[scenario * Slots + slot]}, 1'b0);
      coef_value[slot] = coef_slots[scenario * Slots + slot];
    end
  endtask

  task automatic wait_load(string where);
    int limit;
    limit = edges + 40 * Beats;
    while ((source_on || load_running) && edges < limit)
      @(sampled);
    if (source_on || load_running)
      report_error($sformatf("%s: load stalled at beat %0d", where, source_beat));
    abort_source_quietly();
  endtask

  function automatic void abort_source_quietly();
    source_on = 1'b0;
    source_offered = 1'b0;
  endfunction

  // tready must rise once the loaded buffer has become current
  task automatic wait_ready(string where, int bound);
    int limit;
    limit = edges + bound;
    do
      @(sampled);
    while (!ready_previous && edges < limit);
    if (!ready_previous)
      report_error($sformatf("%s: s_axis_tready still low after %0d cycles", where, bound));
    ready_hold_high = 1'b1;
  endtask

  task automatic load(int scenario, int gap, string where);
    arm_source(scenario, gap);
    wait_load(where);
    expect_current = !expect_current;
    wait_ready(where, 64);
  endtask

  // polls STATUS until the command completes; done may only show once the
  // ports have seen the command end, and COMPLETED may only hold the old or
  // the new count
  task automatic wait_command(string where, int kind, int limit_pclk, int count, output logic [31:0] status);
    logic [31:0] completed;
    int limit;
    limit = pedges + limit_pclk;
    do begin
      if (count >= 0) begin
        read_register(AddrCompleted, completed);
        if (completed !== {16'h0, completed_value} && completed !== count)
          report_error($sformatf("%s: COMPLETED read %h during the command", where, completed));
      end
      read_register(AddrStatus, status);
      if (status[Busy] && status[Done])
        report_error($sformatf("%s: busy and done both set", where));
      if (status[Busy] && (status[Refused] || status[Dropped]))
        report_error($sformatf("%s: refused or dropped set while busy", where));
      if (status[Done] && kind == 1 && (sink_on || sink_beat != Beats))
        report_error($sformatf("%s: done before the last unload beat was taken (beat %0d)", where, sink_beat));
      if (status[Done] && kind == 0 && !ready_previous && !load_running)
        report_error($sformatf("%s: done while s_axis_tready is still low", where));
    end while (status[Busy] && pedges < limit);
    if (status[Busy])
      report_error($sformatf("%s: command still busy after %0d pclk cycles", where, limit_pclk));
    start_pending = 1'b0;
  endtask

  // issue a command and check that busy shows at once
  task automatic issue(logic [31:0] command, string where);
    logic [31:0] status;
    write_register(AddrControl, command, 1'b0);
    expect_done = 1'b0;
    expect_refused = 1'b0;
    expect_dropped = 1'b0;
    read_register(AddrStatus, status);
    if (!status[Busy] || status[Done] || status[Refused] || status[Dropped])
      report_error($sformatf("%s: STATUS %h right after the command write", where, status));
  endtask

  task automatic finish_command(string where, int completed);
    check_register(AddrCompleted, completed);
    completed_value = completed;
    expect_done = 1'b1;
    check_status(where);
  endtask

  // a run of count timesteps; returns the length of its s_axis_tready low window
  task automatic run(int count, string where, bit poll_completed, output int window);
    logic [31:0] status;
    int falls;
    int rises;
    int write_edge;
    // load_active in STATUS lags the end of a load, and a start written
    // before it falls is refused
    wait_pclk(4);
    falls = ready_falls;
    rises = ready_rises;
    start_pending = 1'b1;
    timesteps_value = count;
    issue(CommandStart, where);
    write_edge = access_edge;
    wait_command(where, 0, 200 + count * 80, poll_completed ? count : -1, status);
    if (ready_falls != falls + 1 || ready_rises != rises + 1)
      report_error($sformatf("%s: s_axis_tready fell %0d times in the run", where, ready_falls - falls));
    else if (ready_fall_edge - write_edge > StartBound)
      report_error($sformatf("%s: s_axis_tready fell %0d cycles after the start write", where, ready_fall_edge - write_edge));
    if (ready_window < count * 2048 / tiles)
      report_error($sformatf("%s: run of %0d timesteps took only %0d cycles", where, count, ready_window));
    window = ready_window;
    if (count % 2 == 1)
      expect_current = !expect_current;
    finish_command(where, count);
  endtask

  // a start with a count of 0 completes at once, with s_axis_tready held high
  task automatic run_empty(string where);
    logic [31:0] status;
    wait_pclk(4);
    write_register(AddrControl, CommandStart, 1'b0);
    expect_done = 1'b0;
    expect_refused = 1'b0;
    expect_dropped = 1'b0;
    wait_command(where, 0, 20, 0, status);
    finish_command(where, 0);
  endtask

  task automatic unload(int scenario, bit result, int stall, string where);
    logic [31:0] status;
    arm_sink(scenario, result, stall);
    issue(CommandUnload, where);
    wait_command(where, 1, 200 + Beats * (stall + 10) / 100, -1, status);
    finish_command(where, 0);
  endtask

  task automatic finish_run();
    if (source_on || sink_on)
      report_error($sformatf("streams left open: load beat %0d, unload beat %0d", source_beat, sink_beat));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("lbm_top_tb: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(WatchdogNs);
    report_error("watchdog expired");
    finish_run();
  end

  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_scenarios();

    // both resets from time 0
    #(test == "handshake" ? ResetMinimum : 60.0);
    rst_n = 1'b1;
    #(0.5 * PclkPeriod * $urandom_range(0, 3));
    presetn = 1'b1;
    clear_register_model();
    expect_current = 1'b0;
    wait_core_ready("reset");
    identify();

    case (test)
      "workload":     run_workload();
      "overlap":      run_overlap();
      "registers":    run_registers();
      "commands":     run_commands();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "handshake":    run_handshake();
      "tile_vectors": run_tile_vectors();
      default:        report_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic read_scenarios();
    for (int scenario = 0; scenario < FileScenarios; scenario++) begin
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
        finish_run();
      end
    end
  endtask

  task automatic wait_core_ready(string where);
    logic [31:0] status;
    int limit;
    limit = pedges + 20;
    do
      read_register(AddrStatus, status);
    while (!status[CoreReady] && pedges < limit);
    if (status !== expected_status())
      report_error($sformatf("%s: STATUS %h after reset, expected %h", where, status, expected_status()));
  endtask

  task automatic identify();
    logic [31:0] id;
    read_register(AddrId, id);
    tiles = id[7:0];
    if (id[31:8] !== 24'h4C42_01 || (tiles != 8 && tiles != 4)) begin
      report_error($sformatf("ID reads %h", id));
      tiles = 8;
    end
    $display("FIGURE tiles %0d", tiles);
  endtask

  // flow: eight timesteps at full rate, the figure for throughput
  task automatic run_workload();
    int window;
    configure(Flow, step_counts[Flow]);
    load(Flow, 0, "workload load");
    check_status("workload loaded");

    // window from the first cycle with s_axis_tready low to the first cycle
    // it is high again, divided by the count and rounded up
    run(step_counts[Flow], "workload run", 1'b1, window);
    $display("s_axis_tready low for %0d cycles in %0d timesteps", window, step_counts[Flow]);
    $display("FIGURE timestep_cycles %0d", (window + step_counts[Flow] - 1) / step_counts[Flow]);
    $display("FIGURE run_start_ns %0d", int'(ready_fall_time));
    $display("FIGURE run_end_ns %0d", int'(ready_rise_time));
    unload(Flow, 1'b1, 0, "workload unload");
  endtask

  // unload with a load of the other buffer running beside it
  task automatic run_overlap();
    logic [31:0] status;
    int window;
    configure(Small, step_counts[Small]);
    load(Small, 30, "small load");

    // no unload without a command
    wait_clk(200);
    check_status("small loaded");
    run(step_counts[Small], "small run", 1'b0, window);

    // the load ends while the unload still runs, and a second load waits
    // until the first has become current at the end of the unload
    arm_sink(Small, 1'b1, 45);
    issue(CommandUnload, "small unload");
    wait_unload_beat(64, "small unload");
    arm_source(Extreme, 10);
    wait_load("extreme load beside the unload");
    if (!sink_on)
      report_error("unload ended before the overlapped load");
    arm_source(Extreme, 0);
    wait_command("small unload", 1, 2000, -1, status);
    expect_current = !expect_current;
    expect_done = 1'b1;
    check_register(AddrCompleted, 32'h0);
    wait_load("second extreme load");
    if (load_first_edge <= unload_last_edge)
      report_error("second load was taken before the unload ended");
    expect_current = !expect_current;
    wait_ready("second extreme load", 64);
    check_status("after the overlapped unload");

    // one-cycle drops of m_axis_tready at full rate
    configure(Extreme, step_counts[Extreme]);
    run(step_counts[Extreme], "extreme run", 1'b0, window);
    arm_sink(Extreme, 1'b1, 0);
    sink_drop_period = 2 + seed % 5;
    issue(CommandUnload, "extreme unload");
    wait_command("extreme unload", 1, 800, -1, status);
    finish_command("extreme unload", 0);
  endtask

  task automatic unused_access(logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (!error || data !== 32'h0)
      report_error($sformatf("read of unused %h: pslverr %b, data %h", address, error, data));
    write_register(address, $urandom, 1'b1);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;

    // reset values, address bits 1:0 ignored
    check_registers("after reset");
    check_register(AddrControl, 32'h0);
    for (int low = 1; low < 4; low++)
      check_register(AddrId | low, {16'h4C42, 8'h01, tiles[7:0]});

    // read and write
    for (int pass = 0; pass < 2; pass++) begin
      data = $urandom;
      write_register(AddrTimesteps | pass, data, 1'b0);
      timesteps_value = data[15:0];
      for (int slot = 0; slot < Slots; slot++) begin
        data = $urandom;
        write_register(AddrCoef + 4 * slot + pass * 2, data, 1'b0);
        coef_value[slot] = data[15:0];
      end
      check_registers("read back");
    end

    // read-only and unused addresses
    write_register(AddrId, 32'hFFFF_FFFF, 1'b1);
    write_register(AddrStatus, 32'hFFFF_FFFF, 1'b1);
    write_register(AddrCompleted, 32'hFFFF_FFFF, 1'b1);
    for (int address = 12'h014; address < 12'h040; address += 4)
      unused_access(address);
    unused_access(12'h07C);
    unused_access(12'h080);
    unused_access(12'h40C);
    unused_access(12'h84C);
    unused_access(12'hC40);
    unused_access(12'hFFC);
    repeat (6)
      unused_access(12'h080 + 4 * $urandom_range(0, 991));
    check_registers("after refused writes");
    check_register(AddrId, {16'h4C42, 8'h01, tiles[7:0]});
    check_status("after refused writes");

    // control writes that do nothing
    write_register(AddrControl, 32'h0, 1'b0);
    write_register(AddrControl, 32'h3, 1'b1);
    check_status("after control writes of 0 and 3");

    // done from a count of 0, cleared by the next command write
    write_register(AddrTimesteps, 32'h0, 1'b0);
    timesteps_value = '0;
    run_empty("count 0");

    // a held unload keeps the command busy
    configure(Zero, 5);
    load(Zero, 0, "zero load");
    arm_sink(Zero, 1'b0, 20);
    sink_hold = 1'b1;
    issue(CommandUnload, "held unload");
    wait_pclk(4);
    read_register(AddrStatus, status);
    if (status !== (expected_status() | 32'h21))
      report_error($sformatf("held unload: STATUS %h", status));
    write_register(AddrTimesteps, 32'h7, 1'b1);
    for (int slot = 0; slot < Slots; slot++)
      write_register(AddrCoef + 4 * slot, $urandom, 1'b1);
    write_register(AddrControl, CommandStart, 1'b1);
    write_register(AddrControl, CommandUnload, 1'b1);
    write_register(AddrControl, 32'h3, 1'b1);
    write_register(AddrControl, 32'h0, 1'b0);
    read_register(AddrStatus, status);
    if (status !== (expected_status() | 32'h21))
      report_error($sformatf("held unload after control writes: STATUS %h", status));
    check_registers("while busy");
    if (sink_beat != 0)
      report_error("unload beats taken while m_axis_tready was held low");
    sink_hold = 1'b0;
    wait_command("held unload", 1, 800, -1, status);
    finish_command("held unload", 0);

    // commands refused while the core is in reset, registers kept
    ready_hold_high = 1'b0;
    rst_n = 1'b0;
    wait_pclk(6);
    read_register(AddrStatus, status);
    if (status[CoreReady])
      report_error("core_ready still set in the core reset");
    write_register(AddrControl, CommandStart, 1'b1);
    write_register(AddrControl, CommandUnload, 1'b1);
    write_register(AddrControl, 32'h0, 1'b0);
    write_register(AddrTimesteps, 32'h3, 1'b0);
    timesteps_value = 16'h3;
    check_registers("in the core reset");
    rst_n = 1'b1;
    expect_current = 1'b0;
    wait_core_ready("after the core reset");
    check_registers("after the core reset");
  endtask

  // count 0, a misplaced tlast, and starts that meet a load
  task automatic run_commands();
    logic [31:0] status;
    int window;

    // a start written while the status shows a load is refused with pslverr
    configure(Small, 1);
    arm_source(Zero, 97);
    wait_load_beat(2, "zero load");
    wait_pclk(4);
    read_register(AddrStatus, status);
    if (!status[LoadActive])
      report_error($sformatf("STATUS %h during a load, load_active not set", status));
    write_register(AddrControl, CommandStart, 1'b1);
    read_register(AddrStatus, status);
    if (status[Busy] || status[Done])
      report_error($sformatf("STATUS %h after a refused start", status));
    source_gap = 0;
    wait_load("zero load");
    expect_current = !expect_current;
    wait_ready("zero load", 64);
    run(1, "one timestep", 1'b0, window);

    // tlast misplaced: every beat is still written
    arm_source(Zero, 0);
    source_tlast_beat = 700;
    wait_load("load with tlast on beat 700");
    expect_current = !expect_current;
    expect_load_error = 1'b1;
    wait_ready("load with tlast on beat 700", 64);
    check_status("misplaced tlast");

    // count 0: no swap, the data unchanged, load_error cleared
    write_register(AddrTimesteps, step_counts[Zero], 1'b0);
    timesteps_value = step_counts[Zero];
    expect_load_error = 1'b0;
    run_empty("count 0");
    unload(Zero, 1'b1, 10, "zero result");

    // a start that meets the first beat of a load is refused by the core
    write_register(AddrTimesteps, 2, 1'b0);
    timesteps_value = 2;
    hook_scenario = Extreme;
    access_hook = 1'b1;
    start_pending = 1'b1;
    write_register(AddrControl, CommandStart, 1'b0);
    expect_done = 1'b0;
    if (source_beat == 0)
      report_error("the load did not start with the start write");
    wait_command("start meeting a load", 0, 400, -1, status);
    if (!status[Refused] || !status[Done])
      report_error($sformatf("start meeting a load: STATUS %h, not refused", status));
    expect_done = 1'b1;
    expect_refused = 1'b1;
    completed_value = 0;
    check_register(AddrCompleted, 32'h0);
    wait_load("extreme load under the refused start");
    expect_current = !expect_current;
    wait_ready("extreme load", 64);
    check_status("after the refused start");
    unload(Extreme, 1'b0, 0, "extreme unload after the refused start");
  endtask

  task automatic core_reset_pulse(real length_ns);
    ready_hold_high = 1'b0;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    expect_current = 1'b0;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    clear_register_model();
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    int window;

    // mid-load, then beats offered from the first cycle after the reset
    arm_source(Extreme, 0);
    wait_load_beat(800, "extreme load");
    fork
      core_reset_pulse(ResetMinimum);
      begin
        wait_clk(SyncEdges + 2);
        arm_source(Extreme, 0);
      end
    join
    wait_load("extreme load after the core reset");

    // a second load offered back to back is held until the first has become current
    arm_source(Small, 0);
    wait_load("small load");
    expect_current = 1'b0;
    wait_ready("small load", 64);
    check_status("two loads after the core reset");

    // mid-unload: the command is dropped and the output FIFO emptied
    arm_sink(Small, 1'b0, 20);
    issue(CommandUnload, "unload to be reset");
    wait_unload_beat(700, "unload to be reset");
    core_reset_pulse(ResetMinimum);
    expect_dropped = 1'b1;
    wait_core_ready("after the reset in the unload");
    wait_clk(100);
    unload(Small, 1'b0, 20, "unload after the reset");

    // mid-run, in the first timestep: buffer A keeps the loaded data, and a
    // new run from it must not see results left in the tiles
    configure(Small, step_counts[Small]);
    start_pending = 1'b1;
    write_register(AddrControl, CommandStart, 1'b0);
    expect_done = 1'b0;
    wait_tready(1'b0, "run start");
    wait_clk(150);
    core_reset_pulse(ResetMinimum);
    start_pending = 1'b0;
    expect_dropped = 1'b1;
    wait_core_ready("after the reset in the run");
    wait_ready("after the reset in the run", 64);
    run(step_counts[Small], "small run after the reset", 1'b0, window);
    unload(Small, 1'b1, 10, "small result after the reset");
  endtask

  int presetn_rise_pedge = 0;
  always @(posedge presetn)
    presetn_rise_pedge = pedges;

  task automatic run_reset_apb();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    int limit;

    // mid-load: the load goes on, and an access held across the reset
    // completes in the first cycles after it
    configure(Small, step_counts[Small]);
    arm_source(Small, 0);
    wait_load_beat(1000, "small load");
    fork
      apb_reset_pulse(ResetMinimum);
      begin
        #(PclkPeriod);
        apb_access(1'b0, AddrTimesteps, '0, data, error);
        if (error || data !== 32'h0)
          report_error($sformatf("access across the APB reset: pslverr %b, TIMESTEPS %h", error, data));
        if (pedges - presetn_rise_pedge > ReadyEdges + 1)
          report_error($sformatf("access across the APB reset completed %0d pclk edges after it", pedges - presetn_rise_pedge));
      end
    join
    wait_load("small load under the APB reset");
    expect_current = !expect_current;
    wait_ready("small load under the APB reset", 64);
    check_registers("after the APB reset");
    check_status("after the APB reset");

    // mid-run: the run goes on to its end and is not reported
    configure(Small, step_counts[Small]);
    start_pending = 1'b1;
    write_register(AddrControl, CommandStart, 1'b0);
    wait_tready(1'b0, "run start");
    wait_clk(200);
    apb_reset_pulse(ResetMinimum);
    wait_tready(1'b1, "run end");
    start_pending = 1'b0;
    if (ready_window < step_counts[Small] * 2048 / tiles)
      report_error($sformatf("run stopped by the APB reset after %0d cycles", ready_window));
    check_status("after the run under the APB reset");
    check_registers("after the run under the APB reset");

    // mid-run, with an unload written while the run goes on: the core takes
    // the unload only when the run has ended, and done waits for its last beat
    load(Small, 0, "small load for the second run");
    configure(Small, step_counts[Small]);
    start_pending = 1'b1;
    write_register(AddrControl, CommandStart, 1'b0);
    wait_tready(1'b0, "second run start");
    wait_clk(200);
    apb_reset_pulse(ResetMinimum);
    arm_sink(Small, 1'b1, 0);
    issue(CommandUnload, "unload behind the run");
    if (ready_previous)
      report_error("run ended before the unload behind it was written");
    wait_command("unload behind the run", 1, 800, -1, status);
    finish_command("unload behind the run", 0);

    // mid-unload: it goes on to its end, and start is refused while it shows
    arm_sink(Small, 1'b1, 30);
    issue(CommandUnload, "unload under the APB reset");
    wait_unload_beat(300, "unload under the APB reset");
    apb_reset_pulse(ResetMinimum);
    wait_pclk(4);
    read_register(AddrStatus, status);
    if (status !== (expected_status() | 32'h20))
      report_error($sformatf("unload under the APB reset: STATUS %h", status));
    write_register(AddrControl, CommandStart, 1'b1);
    limit = pedges + 800;
    while (sink_on && pedges < limit)
      @(posedge pclk);
    if (sink_on)
      report_error("unload stopped by the APB reset");
    check_status("after the unload under the APB reset");
    check_registers("after the unload under the APB reset");

    sweep_handshake(1'b0, 1'b1);
  endtask

  task automatic wait_core_ready_quiet(inout logic [31:0] status);
    int limit;
    limit = pedges + 20;
    while (!status[CoreReady] && pedges < limit)
      read_register(AddrStatus, status);
    if (!status[CoreReady])
      report_error("core_ready did not return after the reset");
  endtask

  // resets alone or together, at their minimum length, stepped through every
  // phase of a count 0 command
  task automatic sweep_handshake(bit core, bit apb);
    logic [31:0] status;
    write_register(AddrTimesteps, 32'h0, 1'b0);
    timesteps_value = '0;
    for (int delay = 0; delay <= 100; delay += 4) begin
      write_register(AddrControl, CommandStart, 1'b0);
      expect_done = 1'b0;
      expect_refused = 1'b0;
      expect_dropped = 1'b0;
      wait_clk(delay);
      fork
        if (core)
          core_reset_pulse(ResetMinimum);
        if (apb) begin
          #(period_ns * $urandom_range(0, core ? 20 : 0));
          apb_reset_pulse(ResetMinimum);
        end
      join

      // first access after the reset
      read_register(AddrStatus, status);
      wait_core_ready_quiet(status);
      if (status[Busy] || status[Refused])
        report_error($sformatf("reset %0d cycles into a command: STATUS %h", delay, status));
      if (apb && (status[Done] || status[Dropped]))
        report_error($sformatf("APB reset %0d cycles into a command: STATUS %h", delay, status));
      if (core && !apb && status[Done] == status[Dropped])
        report_error($sformatf("core reset %0d cycles into a command: STATUS %h, not one of done and dropped", delay, status));
      expect_done = status[Done];
      expect_dropped = status[Dropped];
      check_status($sformatf("reset %0d cycles into a command", delay));
      if (apb)
        check_registers("after the APB reset");

      // the handshake is free for the next command
      run_empty("count 0 after the reset");
    end
  endtask

  task automatic run_handshake();
    sweep_handshake(1'b1, 1'b0);
    sweep_handshake(1'b1, 1'b1);

    // a beat and an access in the first cycle after both resets
    arm_source(Zero, 0);
    fork
      core_reset_pulse(ResetMinimum);
      apb_reset_pulse(ResetMinimum);
      begin
        wait_clk(SyncEdges + 2);
        arm_source(Zero, 0);
      end
    join
    check_register(AddrId, {16'h4C42, 8'h01, tiles[7:0]});
    if (pedges - presetn_rise_pedge > ReadyEdges + 1)
      report_error("first access after both resets completed late");
    wait_load("zero load after both resets");
    expect_current = !expect_current;
    wait_ready("zero load after both resets", 64);
    unload(Zero, 1'b0, 0, "zero unload after both resets");
  endtask

  // tile vectors: {coef, f_in, f_out expected}
  logic [847:0] tile_vectors [MaxTileCases];
  logic [31:0]  tile_count_line [1];

  // site x of address a holds case (a + 32 x) mod 256 of its group, so every
  // tile meets every case of the group twice
  function automatic int site_case(int group, int x, int address);
    return group * GroupSize + (address + 32 * x) % GroupSize;
  endfunction

  // the load places each direction where its site will pull it from
  function automatic void build_tile_load(int group);
    for (int address = 0; address < 256; address++)
      for (int d = 0; d < 19; d++) begin
        int home;
        int word;
        logic [127:0] lanes;
        home = 16 * ((address / 16 + CZ[d] + 16) % 16) + (address % 16 + CY[d] + 16) % 16;
        for (int x = 0; x < 8; x++)
          lanes[16*x +: 16] = tile_vectors[site_case(group, (x + CX[d] + 8) % 8, home)][304 + 16*d +: 16];
        word = 19 * address + d;
        load_beats[TileCases * Beats + word / 2][128 * (word % 2) +: 128] = lanes;
      end
  endfunction

  function automatic void build_tile_result(int group);
    for (int address = 0; address < 256; address++)
      for (int d = 0; d < 19; d++) begin
        int word;
        logic [127:0] lanes;
        for (int x = 0; x < 8; x++)
          lanes[16*x +: 16] = tile_vectors[site_case(group, x, address)][16*d +: 16];
        word = 19 * address + d;
        result_beats[TileCases * Beats + word / 2][128 * (word % 2) +: 128] = lanes;
      end
    for (int slot = 0; slot < Slots; slot++)
      coef_slots[TileCases * Slots + slot] = tile_vectors[group * GroupSize][608 + 16*slot +: 16];
  endfunction

  // Every group of the tile vectors as one timestep of the subsystem. The
  // result of each group is unloaded while the next group is loaded beside it.
  task automatic run_tile_vectors();
    logic [31:0] status;
    int groups;
    int window;

    tile_count_line[0] = '0;
    $readmemh("tests/cases/tile_vectors_count.hex", tile_count_line);
    groups = tile_count_line[0] / GroupSize;
    if (groups < 1 || groups * GroupSize > MaxTileCases || tile_count_line[0] % GroupSize != 0) begin
      report_error($sformatf("tile vector count %0d cannot be used", tile_count_line[0]));
      return;
    end
    tile_vectors[groups * GroupSize - 1] = '1;
    $readmemh("tests/cases/tile_vectors.hex", tile_vectors);
    if (tile_vectors[groups * GroupSize - 1] === '1) begin
      report_error("tile vector file is shorter than its count");
      return;
    end

    build_tile_load(0);
    build_tile_result(0);
    configure(TileCases, 1);
    load(TileCases, 0, "tile vectors load");
    for (int group = 0; group < groups; group++) begin
      run(1, $sformatf("tile vectors group %0d", group), 1'b0, window);
      arm_sink(TileCases, 1'b1, 0);
      issue(CommandUnload, $sformatf("tile vectors group %0d unload", group));
      if (group + 1 < groups) begin
        wait_unload_beat(64, "tile vectors unload");
        build_tile_load(group + 1);
        arm_source(TileCases, 0);
        wait_load("tile vectors load beside the unload");
      end
      wait_command("tile vectors unload", 1, 2000, -1, status);
      expect_done = 1'b1;
      completed_value = 0;
      check_register(AddrCompleted, 32'h0);
      if (group + 1 < groups) begin
        expect_current = !expect_current;
        wait_ready("tile vectors load beside the unload", 64);
        build_tile_result(group + 1);
        configure(TileCases, 1);
      end
      check_status($sformatf("tile vectors group %0d", group));
    end
  endtask

endmodule
