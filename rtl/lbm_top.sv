module lbm_top #(
  parameter int N_TILES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [255:0]             s_axis_tdata,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,
  output logic [255:0]             m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic [11:0]              apb_paddr,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     scan_en,
  input  logic [N_TILES*11+19:0]   scan_in,
  output logic [N_TILES*11+19:0]   scan_out
);

  localparam int DIRECTION_Y [19] = '{0, 0, 0, 1, -1, 0, 0, 1, -1, -1, 1, 0, 0, 0, 0, 1, -1, 1, -1};
  localparam int DIRECTION_Z [19] = '{0, 0, 0, 0, 0, 1, -1, 0, 0, 0, 0, 1, -1, -1, 1, 1, -1, -1, 1};

  // The unload round trip is nine cycles: A, the pair's request register, S,
  // R0, the row groups, the gather, the FIFO write, the beat at the port and
  // the returned credit.
  localparam int UNLOAD_DEPTH = 9;

  logic                      core_reset_n;
  logic                      apb_reset_n;
  logic                      tile_reset_n;
  logic                      request;
  logic                      held_unload;
  logic [15:0]               held_timesteps;
  logic [239:0]              held_coefficients;
  logic                      core_ready;
  logic                      acknowledge;
  logic                      refused;
  logic [15:0]               completed;
  logic                      take;
  logic                      start_accept;
  logic                      run_accept;
  logic                      run_start;
  logic                      unload_start;
  logic                      steps_zero;
  logic                      run_active;
  logic                      run_landing;
  logic                      current;
  logic [239:0]              coefficients;
  logic                      step_valid;
  logic [7:0]                step_address;
  logic                      feed_valid;
  logic                      read_phase;
  logic [N_TILES-1:0]        clock_enable;
  logic                      write_valid;
  logic [18:0]               write_position;
  logic [7:0]                write_address;
  logic [7:0]                write_next_address;
  logic                      write_keep_low;
  logic                      load_busy;
  logic                      load_active;
  logic                      load_error;
  logic                      load_swap;
  logic                      request_valid;
  logic [18:0]               request_position;
  logic [7:0]                request_address;
  logic [18:0]               load_position;
  logic [255:0]              load_data;
  logic                      unload_active;
  logic                      unload_done;
  logic                      issue_valid;
  logic [18:0]               issue_position;
  logic [7:0]                issue_address;
  logic [7:0]                issue_next_address;
  logic [18:0][127:0]        bank_data;
  logic [18:0]               bank_low;
  logic [18:0]               bank_high;
  logic [18:0][127:0]        write_data;
  logic [N_TILES-1:0][303:0] tile_input;
  logic [N_TILES-1:0]        tile_input_valid;
  logic [N_TILES-1:0][303:0] tile_result;
  logic [N_TILES-1:0]        tile_result_valid;

  // resets
  lbm_synchronizer u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  lbm_synchronizer u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n)
  );

  always_ff @(posedge clk) begin
    tile_reset_n <= core_reset_n;
  end

  // register file
  lbm_register_file #(
    .N_TILES (N_TILES)
  ) u_register_file (
    .pclk           (pclk),
    .rst_n          (apb_reset_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_ready     (core_ready),
    .current        (current),
    .load_active    (load_active),
    .unload_active  (unload_active),
    .load_error     (load_error),
    .acknowledge    (acknowledge),
    .held_refused   (refused),
    .held_completed (completed),
    .request        (request),
    .command_unload (held_unload),
    .timesteps      (held_timesteps),
    .coefficients   (held_coefficients)
  );

  // commands
  lbm_command_crossing u_command_crossing (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .request      (request),
    .held_unload  (held_unload),
    .load_busy    (load_busy),
    .steps_zero   (steps_zero),
    .run_done     (run_landing),
    .unload_done  (unload_done),
    .core_ready   (core_ready),
    .acknowledge  (acknowledge),
    .refused      (refused),
    .take         (take),
    .start_accept (start_accept),
    .run_accept   (run_accept),
    .run_start    (run_start),
    .unload_start (unload_start)
  );

  // timestep controller
  lbm_timestep_controller #(
    .N_TILES (N_TILES)
  ) u_controller (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .take               (take),
    .held_timesteps     (held_timesteps),
    .held_coefficients  (held_coefficients),
    .run_start          (run_start),
    .load_swap          (load_swap),
    .load_valid         (request_valid),
    .load_position      (request_position),
    .load_address       (request_address),
    .result_valid       (tile_result_valid[0]),
    .steps_zero         (steps_zero),
    .completed          (completed),
    .run_active         (run_active),
    .run_landing        (run_landing),
    .current            (current),
    .coefficients       (coefficients),
    .step_valid         (step_valid),
    .step_address       (step_address),
    .feed_valid         (feed_valid),
    .read_phase         (read_phase),
    .clock_enable       (clock_enable),
    .write_valid        (write_valid),
    .write_position     (write_position),
    .write_address      (write_address),
    .write_next_address (write_next_address),
    .write_keep_low     (write_keep_low)
  );

  // stream load
  lbm_stream_load u_stream_load (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .start_accept     (start_accept),
    .run_accept       (run_accept),
    .run_start        (run_start),
    .run_active       (run_active),
    .run_landing      (run_landing),
    .unload_active    (unload_active),
    .load_busy        (load_busy),
    .load_active      (load_active),
    .load_error       (load_error),
    .load_swap        (load_swap),
    .request_valid    (request_valid),
    .request_position (request_position),
    .request_address  (request_address),
    .load_position    (load_position),
    .load_data        (load_data)
  );

  // stream unload
  lbm_stream_unload #(
    .DEPTH (UNLOAD_DEPTH)
  ) u_stream_unload (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .unload_start       (unload_start),
    .unload_active      (unload_active),
    .unload_done        (unload_done),
    .issue_valid        (issue_valid),
    .issue_position     (issue_position),
    .issue_address      (issue_address),
    .issue_next_address (issue_next_address),
    .bank_data          (bank_data),
    .bank_low           (bank_low),
    .bank_high          (bank_high),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready)
  );

  // bank pairs
  for (genvar direction = 0; direction < 19; direction++) begin : g_pair
    localparam int PREVIOUS = (direction + 18) % 19;

    lbm_bank_pair #(
      .WRAP     (direction == 0),
      .OFFSET_Y (DIRECTION_Y[direction]),
      .OFFSET_Z (DIRECTION_Z[direction])
    ) u_pair (
      .clk                 (clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .current             (current),
      .step_valid          (step_valid),
      .step_address        (step_address),
      .unload_valid        (issue_valid),
      .unload_low          (issue_position[direction]),
      .unload_high         (issue_position[PREVIOUS]),
      .unload_address      (issue_address),
      .unload_next_address (issue_next_address),
      .write_valid         (write_valid),
      .write_low           (write_position[direction]),
      .write_high          (write_position[PREVIOUS]),
      .write_address       (write_address),
      .write_next_address  (write_next_address),
      .write_keep_low      (write_keep_low),
      .write_data          (write_data[direction]),
      .read_data           (bank_data[direction]),
      .read_low            (bank_low[direction]),
      .read_high           (bank_high[direction])
    );
  end

  // feeder
  lbm_feeder #(
    .N_TILES (N_TILES)
  ) u_feeder (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .bank_data        (bank_data),
    .feed_valid       (feed_valid),
    .read_phase       (read_phase),
    .tile_input       (tile_input),
    .tile_input_valid (tile_input_valid),
    .tile_result      (tile_result),
    .run_active       (run_active),
    .load_data        (load_data),
    .load_position    (load_position),
    .write_data       (write_data)
  );

  // tiles
  for (genvar tile = 0; tile < N_TILES; tile++) begin : g_tile
    lbm_tile u_tile (
      .clk         (clk),
      .clk_en      (clock_enable[tile]),
      .rst_n       (tile_reset_n),
      .coef        (coefficients),
      .scan_en     (scan_en),
      .scan_in     (scan_in[11*tile +: 11]),
      .scan_out    (scan_out[11*tile +: 11]),
      .f_in        (tile_input[tile]),
      .f_in_valid  (tile_input_valid[tile]),
      .f_out       (tile_result[tile]),
      .f_out_valid (tile_result_valid[tile])
    );
  end

  // top chains, stitched in the layout
  assign scan_out[N_TILES*11 +: 20] = '0;

endmodule
