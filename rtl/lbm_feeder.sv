module lbm_feeder #(
  parameter int N_TILES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [18:0][127:0]        bank_data,
  input  logic                      feed_valid,
  input  logic                      read_phase,
  output logic [N_TILES-1:0][303:0] tile_input,
  output logic [N_TILES-1:0]        tile_input_valid,
  input  logic [N_TILES-1:0][303:0] tile_result,
  input  logic                      run_active,
  input  logic [255:0]              load_data,
  input  logic [18:0]               load_position,
  output logic [18:0][127:0]        write_data
);

  localparam int DIRECTION_X [19] = '{0, 1, -1, 0, 0, 0, 0, 1, -1, 1, -1, 1, -1, 1, -1, 0, 0, 0, 0};

  logic [N_TILES-1:0][303:0] result;
  logic [N_TILES-1:0][303:0] transport;

  // R1 transport registers
  // Each direction of each tile has its own copy of the phase, so that no
  // select net spans the strip.
  for (genvar tile = 0; tile < N_TILES; tile++) begin : g_tile
    for (genvar direction = 0; direction < 19; direction++) begin : g_direction
      localparam int FIRST = (tile - DIRECTION_X[direction] + 8) % 8;
      localparam int SECOND = (tile + 4 - DIRECTION_X[direction] + 8) % 8;

      logic phase;

      always_ff @(posedge clk) begin
        phase <= read_phase;
      end

      always_ff @(posedge clk) begin
        if (N_TILES == 4 && phase)
          tile_input[tile][16*direction +: 16] <= bank_data[direction][16*SECOND +: 16];
        else
          tile_input[tile][16*direction +: 16] <= bank_data[direction][16*FIRST +: 16];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        tile_input_valid[tile] <= 1'b0;
      else
        tile_input_valid[tile] <= feed_valid;
    end

    // W0 result registers, at the tile's east edge
    always_ff @(posedge clk) begin
      result[tile] <= tile_result[tile];
    end

    // WT result transport registers, between the channel and the pair
    // columns. The controller counts tile 0's results one cycle later to
    // match them.
    always_ff @(posedge clk) begin
      transport[tile] <= result[tile];
    end
  end

  // W1 transport registers and load data select
  // Each bank copies the run mode one cycle late. Results and load beats
  // reach W1 at least three cycles after the mode changes.
  for (genvar direction = 0; direction < 19; direction++) begin : g_write
    logic run_mode;

    always_ff @(posedge clk) begin
      run_mode <= run_active;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (run_mode)
          write_data[direction][16*lane +: 16] <= transport[lane % N_TILES][16*direction +: 16];
        else if (load_position[direction])
          write_data[direction][16*lane +: 16] <= load_data[16*lane +: 16];
        else
          write_data[direction][16*lane +: 16] <= load_data[128 + 16*lane +: 16];
      end
    end
  end

endmodule
