module lbm_stream_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic         start_accept,
  input  logic         run_accept,
  input  logic         run_start,
  input  logic         run_active,
  input  logic         run_landing,
  input  logic         unload_active,
  output logic         load_busy,
  output logic         load_active,
  output logic         load_error,
  output logic         load_swap,
  output logic         request_valid,
  output logic [18:0]  request_position,
  output logic [7:0]   request_address,
  output logic [18:0]  load_position,
  output logic [255:0] load_data
);

  logic         ready;
  logic         accept;
  logic         final_accept;
  logic         beat_final;
  logic         filled;
  logic         written;
  logic [18:0]  position;
  logic [7:0]   address;
  logic [255:0] port_data;
  logic         port_valid;
  logic         port_last;
  logic [255:0] stage_data;
  logic         stage_final;
  logic         load_final;
  logic         final_w0;
  logic         final_w1;

  // The port closes as soon as the synchronized reset falls, one edge before
  // the registers take it, so no beat is taken at the edge that resets them.
  assign s_axis_tready = ready & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  // beat position
  // The position is that of the last beat taken. Its reset value is beat -1,
  // to which it returns after beat 2431.
  assign final_accept = accept & position[15] & (&address);
  assign beat_final = position[17] & (&address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 19'd1 << 17;
      address <= 8'hff;
    end else if (accept) begin
      position <= {position[16:0], position[18:17]};
      address <= address + 8'(position[17] | position[18]);
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  // stages to the transport strip
  // The write request leaves one stage ahead of its data, because it passes
  // the controller's write register and the pair's request register while
  // the data passes one register less.
  always_ff @(posedge clk) begin
    stage_data <= port_data;
    request_position <= position;
    request_address <= address;
    load_data <= stage_data;
    load_position <= request_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      request_valid <= 1'b0;
      stage_final <= 1'b0;
      load_final <= 1'b0;
      final_w0 <= 1'b0;
      final_w1 <= 1'b0;
    end else begin
      port_valid <= accept;
      request_valid <= port_valid;
      stage_final <= port_valid & beat_final;
      load_final <= stage_final;
      final_w0 <= load_final;
      final_w1 <= final_w0;
    end
  end

  // buffer swap
  assign load_swap = (final_w1 | written) & ~unload_active;
  assign load_busy = load_active | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      filled <= 1'b0;
      written <= 1'b0;
      load_error <= 1'b0;
      ready <= 1'b0;
    end else begin
      load_active <= (load_active | accept) & ~load_swap;
      filled <= (filled & ~load_swap) | final_accept;
      written <= (final_w1 | written) & unload_active;
      if (start_accept)
        load_error <= 1'b0;
      else if (port_valid && port_last != beat_final)
        load_error <= 1'b1;
      ready <= ~run_accept & ~run_start & ~(run_active & ~run_landing) & ~final_accept
               & ~(filled & ~load_swap);
    end
  end

endmodule
