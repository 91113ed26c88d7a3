module lbm_command_crossing (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic held_unload,
  input  logic load_busy,
  input  logic steps_zero,
  input  logic run_done,
  input  logic unload_done,
  output logic core_ready,
  output logic acknowledge,
  output logic refused,
  output logic take,
  output logic start_accept,
  output logic run_accept,
  output logic run_start,
  output logic unload_start
);

  logic request_sync;
  logic active;
  logic deciding;
  logic command_unload;
  logic orphaned;
  logic start_end;
  logic complete;

  lbm_synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // take a command
  // A request counts only after it has been seen low since the reset, so
  // neither domain's reset alone can start a command.
  assign take = core_ready & request_sync & ~active;

  always_ff @(posedge clk) begin
    if (take)
      command_unload <= held_unload;
  end

  // decide in the cycle after the take
  assign start_accept = deciding & ~command_unload & ~load_busy;
  assign run_accept = start_accept & ~steps_zero;
  assign start_end = deciding & ~command_unload & (load_busy | steps_zero);
  assign unload_start = deciding & command_unload;
  assign complete = start_end | run_done | unload_done;

  always_ff @(posedge clk) begin
    if (deciding)
      refused <= ~command_unload & load_busy;
  end

  // The run starts from a register one cycle after the acceptance, so that
  // s_axis_tvalid reaches only registers in the port strip.
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_start <= 1'b0;
    else
      run_start <= run_accept;
  end

  // acknowledge
  // A command whose request fell before it completed lost its register file
  // to a reset, so it ends without an acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      active <= 1'b0;
      deciding <= 1'b0;
      orphaned <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_ready <= core_ready | ~request_sync;
      deciding <= take;
      if (take)
        active <= 1'b1;
      else if (acknowledge && !request_sync)
        active <= 1'b0;
      else if (complete && (orphaned || !request_sync))
        active <= 1'b0;
      if (take)
        orphaned <= 1'b0;
      else if (active && !acknowledge && !request_sync)
        orphaned <= 1'b1;
      if (complete && !orphaned && request_sync)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

endmodule
