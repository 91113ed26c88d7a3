module lbm_timestep_controller #(
  parameter int N_TILES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               take,
  input  logic [15:0]        held_timesteps,
  input  logic [239:0]       held_coefficients,
  input  logic               run_start,
  input  logic               load_swap,
  input  logic               load_valid,
  input  logic [18:0]        load_position,
  input  logic [7:0]         load_address,
  input  logic               result_valid,
  output logic               steps_zero,
  output logic [15:0]        completed,
  output logic               run_active,
  output logic               run_landing,
  output logic               current,
  output logic [239:0]       coefficients,
  output logic               step_valid,
  output logic [7:0]         step_address,
  output logic               feed_valid,
  output logic               read_phase,
  output logic [N_TILES-1:0] clock_enable,
  output logic               write_valid,
  output logic [18:0]        write_position,
  output logic [7:0]         write_address,
  output logic [7:0]         write_next_address,
  output logic               write_keep_low
);

  localparam int RESULT_BITS = $clog2(2048 / N_TILES);

  logic                   coefficient_take;
  logic                   launch;
  logic                   step_phase;
  logic                   step_last;
  logic                   valid_a1;
  logic                   valid_s;
  logic                   valid_r0;
  logic                   phase_a1;
  logic                   phase_s;
  logic                   result_valid_t;
  logic [RESULT_BITS-1:0] result_count;
  logic                   result_write;
  logic                   last_result;
  logic                   drained;
  logic                   finishing;
  logic                   landing;
  logic [15:0]            steps_left;

  // command capture
  // The coefficients are taken one cycle after the count, from a register,
  // because they fan out wide. The register file's held copy keeps them as
  // written until it accepts the next command, after this take.
  always_ff @(posedge clk) begin
    coefficient_take <= take;
    if (coefficient_take)
      coefficients <= held_coefficients;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      steps_left <= held_timesteps;
    end else if (drained) begin
      steps_left <= steps_left - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      completed <= 16'd0;
    else if (drained)
      completed <= completed + 16'd1;
  end

  assign steps_zero = steps_left == 16'd0;

  // address counter
  // With four tiles each address is read twice, so the select register
  // needs no enable.
  if (N_TILES == 4) begin : g_two_cycles
    assign step_last = step_phase & (&step_address);

    always_ff @(posedge clk) begin
      if (launch)
        step_phase <= 1'b0;
      else
        step_phase <= ~step_phase;
    end
  end else begin : g_one_cycle
    assign step_last = &step_address;
    assign step_phase = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (launch)
      step_address <= 8'd0;
    else if (step_valid && (N_TILES == 8 || step_phase))
      step_address <= step_address + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      valid_a1 <= 1'b0;
      valid_s <= 1'b0;
      valid_r0 <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      step_valid <= launch | (step_valid & ~step_last);
      valid_a1 <= step_valid;
      valid_s <= valid_a1;
      valid_r0 <= valid_s;
      feed_valid <= valid_r0;
    end
  end

  // The feeder keeps its own copies of the phase, so it gets the phase of
  // the word at R0, one cycle ahead of the transport registers.
  always_ff @(posedge clk) begin
    phase_a1 <= step_phase;
    phase_s <= phase_a1;
    read_phase <= phase_s;
  end

  // tile clock enables
  always_ff @(posedge clk) begin
    if (!rst_n)
      clock_enable <= '0;
    else
      clock_enable <= {N_TILES{valid_r0}} | (clock_enable & ~{N_TILES{drained}});
  end

  // result count and drain
  // Tile 0 stands for every tile. Counting its results gives the write
  // address and the drain for any tile latency. Its valid bit is taken one
  // cycle late, beside the WT transport registers, so that the write
  // request, the drain, the next launch and the buffer swap all follow the
  // results through that stage together.
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid_t <= 1'b0;
    else
      result_valid_t <= result_valid;
  end

  assign last_result = result_valid_t & (&result_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
      launch <= 1'b0;
      drained <= 1'b0;
      finishing <= 1'b0;
      landing <= 1'b0;
      run_landing <= 1'b0;
      run_active <= 1'b0;
      current <= 1'b0;
    end else begin
      result_count <= result_count + RESULT_BITS'(result_valid_t);
      launch <= run_start | (last_result & (steps_left != 16'd1));
      drained <= last_result;
      finishing <= last_result & (steps_left == 16'd1);
      landing <= finishing;
      run_landing <= landing;
      run_active <= run_start | (run_active & ~run_landing);
      current <= current ^ (last_result | load_swap);
    end
  end

  // write control
  if (N_TILES == 4) begin : g_pairs
    assign result_write = result_count[0];
  end else begin : g_single
    assign result_write = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else if (run_active)
      write_valid <= result_valid_t & result_write;
    else
      write_valid <= load_valid;
  end

  always_ff @(posedge clk) begin
    if (run_active) begin
      write_position <= '1;
      write_address <= result_count[RESULT_BITS-1 -: 8];
      write_keep_low <= N_TILES == 4 && result_count[0];
    end else begin
      write_position <= load_position;
      write_address <= load_address;
      write_keep_low <= 1'b0;
    end
    write_next_address <= load_address + 8'd1;
  end

endmodule
