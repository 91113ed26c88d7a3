module lbm_register_file #(
  parameter int N_TILES = 8
) (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         core_ready,
  input  logic         current,
  input  logic         load_active,
  input  logic         unload_active,
  input  logic         load_error,
  input  logic         acknowledge,
  input  logic         held_refused,
  input  logic [15:0]  held_completed,
  output logic         request,
  output logic         command_unload,
  output logic [15:0]  timesteps,
  output logic [239:0] coefficients
);

  localparam logic [31:0] IDENTIFICATION = {16'h4c42, 8'd1, 8'(N_TILES)};

  logic        ready_sync;
  logic        current_sync;
  logic        load_sync;
  logic        unload_sync;
  logic        error_sync;
  logic        acknowledge_sync;
  logic        busy;
  logic        done;
  logic        refused;
  logic        dropped;
  logic [15:0] completed;
  logic [9:0]  word;
  logic        access;
  logic        is_identification;
  logic        is_control;
  logic        is_status;
  logic        is_timesteps;
  logic        is_completed;
  logic        is_coefficient;
  logic [3:0]  slot;
  logic [1:0]  command;
  logic        command_refused;
  logic        write_refused;
  logic        read_refused;
  logic        write_done;
  logic [31:0] status;
  logic        command_write;
  logic [15:0] timesteps_register;
  logic [239:0] coefficient_registers;

  // core status
  lbm_synchronizer u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  lbm_synchronizer u_current_sync (
    .clk (pclk),
    .d   (current),
    .q   (current_sync)
  );

  lbm_synchronizer u_load_sync (
    .clk (pclk),
    .d   (load_active),
    .q   (load_sync)
  );

  lbm_synchronizer u_unload_sync (
    .clk (pclk),
    .d   (unload_active),
    .q   (unload_sync)
  );

  lbm_synchronizer u_error_sync (
    .clk (pclk),
    .d   (load_error),
    .q   (error_sync)
  );

  lbm_synchronizer u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // address decode
  assign word = apb_paddr[11:2];
  assign slot = word[3:0];
  assign access = apb_psel & apb_penable & apb_pready;
  assign is_identification = word == 10'h000;
  assign is_control = word == 10'h001;
  assign is_status = word == 10'h002;
  assign is_timesteps = word == 10'h003;
  assign is_completed = word == 10'h004;
  assign is_coefficient = (word[9:4] == 6'h01) & (slot != 4'hf);

  // refusals
  assign command = apb_pwdata[1:0];
  assign command_refused = (command != 2'b00)
                         & (busy | (&command) | ~ready_sync | (command[0] & (load_sync | unload_sync)));
  assign read_refused = ~(is_identification | is_control | is_status | is_timesteps | is_completed
                          | is_coefficient);
  assign write_refused = read_refused | is_identification | is_status | is_completed
                         | ((is_timesteps | is_coefficient) & busy) | (is_control & command_refused);
  assign apb_pslverr = access & (apb_pwrite ? write_refused : read_refused);
  assign write_done = access & apb_pwrite & ~write_refused;
  assign command_write = write_done & is_control & (command != 2'b00);

  // read data
  assign status = {21'd0, dropped, refused, error_sync, 2'd0, unload_sync, load_sync, current_sync,
                   ready_sync, done, busy};

  always_comb begin
    apb_prdata = 32'd0;
    if (is_identification)
      apb_prdata = IDENTIFICATION;
    if (is_status)
      apb_prdata = status;
    if (is_timesteps)
      apb_prdata[15:0] = timesteps_register;
    if (is_completed)
      apb_prdata[15:0] = completed;
    for (int index = 0; index < 15; index++) begin
      if (is_coefficient && slot == 4'(index))
        apb_prdata[15:0] = coefficient_registers[16*index +: 16];
    end
  end

  // ready
  assign apb_pready = rst_n;

  // command and held data
  // The request waits for the previous acknowledge to fall. A fall of
  // core_ready drops the command even if its acknowledge arrives with it.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      dropped <= 1'b0;
      completed <= 16'd0;
    end else if (command_write) begin
      busy <= 1'b1;
      request <= ~acknowledge_sync;
      done <= 1'b0;
      refused <= 1'b0;
      dropped <= 1'b0;
    end else if (busy && !ready_sync) begin
      busy <= 1'b0;
      request <= 1'b0;
      dropped <= 1'b1;
    end else if (request && acknowledge_sync) begin
      busy <= 1'b0;
      request <= 1'b0;
      done <= 1'b1;
      refused <= held_refused;
      completed <= held_completed;
    end else if (busy && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // TIMESTEPS and COEF0 to COEF14 as the APB side reads and writes them
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      timesteps_register <= 16'd0;
      coefficient_registers <= '0;
    end else if (write_done) begin
      if (is_timesteps)
        timesteps_register <= apb_pwdata[15:0];
      for (int index = 0; index < 15; index++) begin
        if (is_coefficient && slot == 4'(index))
          coefficient_registers[16*index +: 16] <= apb_pwdata[15:0];
      end
    end
  end

  // The held data of the command crossing: a copy that the accepted CONTROL
  // write loads and no reset clears. The core captures the kind and count
  // when it takes the request and the coefficients one cycle later, up to
  // three clk cycles after a register file reset has lowered the request, so
  // the copy keeps the command as written until the next accepted command.
  always_ff @(posedge pclk) begin
    if (command_write) begin
      command_unload <= command[1];
      timesteps <= timesteps_register;
      coefficients <= coefficient_registers;
    end
  end

endmodule
