module lbm_stream_unload #(
  parameter int DEPTH = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               unload_start,
  output logic               unload_active,
  output logic               unload_done,
  output logic               issue_valid,
  output logic [18:0]        issue_position,
  output logic [7:0]         issue_address,
  output logic [7:0]         issue_next_address,
  input  logic [18:0][127:0] bank_data,
  input  logic [18:0]        bank_low,
  input  logic [18:0]        bank_high,
  output logic [255:0]       m_axis_tdata,
  output logic               m_axis_tvalid,
  output logic               m_axis_tlast,
  input  logic               m_axis_tready
);

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);
  localparam int GROUPS = 5;

  logic                   issuing;
  logic                   issue;
  logic                   issue_final;
  logic                   last_a;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_return;
  logic                   valid_a1;
  logic                   valid_s;
  logic                   valid_r0;
  logic                   valid_r1;
  logic                   last_a1;
  logic                   last_s;
  logic                   last_r0;
  logic                   last_r1;
  logic [GROUPS-1:0][127:0] group_word;
  logic [GROUPS-1:0]      group_high;
  logic                   group_valid;
  logic                   group_last;
  logic [127:0]           gather_low;
  logic [127:0]           gather_high;
  logic [256:0]           gather;
  logic                   gather_valid;
  logic                   head_valid;
  logic                   head_last;

  // Bank rows hold the even and the odd directions, and each row is cut
  // into a west and an east group, with direction 18 alone. The two words
  // of a beat are consecutive directions, so they never share a group.
  function automatic int group_of(int direction);
    if (direction == 18)
      return 4;
    return 2 * (direction % 2) + (direction >= 8 ? 1 : 0);
  endfunction

  // read issue on credit
  // The next address serves bank 0 when a beat wraps from direction 18.
  assign issue = issuing & ((credits != '0) | credit_return);
  assign issue_final = issue_position[15] & (&issue_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_position <= 19'd1 << 17;
      issue_address <= 8'hff;
      issue_next_address <= 8'h00;
    end else if (issue) begin
      issue_position <= {issue_position[16:0], issue_position[18:17]};
      issue_address <= issue_address + 8'(issue_position[17] | issue_position[18]);
      issue_next_address <= issue_next_address + 8'(issue_position[17] | issue_position[18]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_valid <= 1'b0;
      last_a <= 1'b0;
      credits <= CREDIT_BITS'(DEPTH);
      credit_return <= 1'b0;
      unload_active <= 1'b0;
    end else begin
      issuing <= unload_start | (issuing & ~(issue & issue_final));
      issue_valid <= issue;
      last_a <= issue & issue_final;
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(issue);
      credit_return <= m_axis_tvalid & m_axis_tready;
      unload_active <= unload_start | (unload_active & ~unload_done);
    end
  end

  // beat tags to the select registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a1 <= 1'b0;
      valid_s <= 1'b0;
      valid_r0 <= 1'b0;
      valid_r1 <= 1'b0;
      last_a1 <= 1'b0;
      last_s <= 1'b0;
      last_r0 <= 1'b0;
      last_r1 <= 1'b0;
    end else begin
      valid_a1 <= issue_valid;
      valid_s <= valid_a1;
      valid_r0 <= valid_s;
      valid_r1 <= valid_r0;
      last_a1 <= last_a;
      last_s <= last_a1;
      last_r0 <= last_s;
      last_r1 <= last_r0;
    end
  end

  // group registers along the bank rows
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [127:0] word;
    logic         high;

    always_comb begin
      word = '0;
      high = 1'b0;
      for (int direction = 0; direction < 19; direction++) begin
        if (group_of(direction) == group) begin
          word = word | (bank_data[direction] & {128{bank_low[direction] | bank_high[direction]}});
          high = high | bank_high[direction];
        end
      end
    end

    always_ff @(posedge clk) begin
      group_word[group] <= word;
      group_high[group] <= high;
    end
  end

  // gather at the port strip
  always_comb begin
    gather_low = '0;
    gather_high = '0;
    for (int group = 0; group < GROUPS; group++) begin
      gather_low = gather_low | (group_word[group] & {128{~group_high[group]}});
      gather_high = gather_high | (group_word[group] & {128{group_high[group]}});
    end
  end

  always_ff @(posedge clk) begin
    gather <= {group_last, gather_high, gather_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      group_valid <= valid_r1;
      group_last <= last_r1;
      gather_valid <= group_valid;
    end
  end

  // output FIFO
  lbm_fifo #(
    .WIDTH (257),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (gather_valid),
    .in_data   (gather),
    .out_valid (head_valid),
    .out_data  ({head_last, m_axis_tdata}),
    .out_ready (m_axis_tready)
  );

  // closed one edge before the reset reaches the FIFO, as s_axis_tready
  assign m_axis_tvalid = head_valid & rst_n;
  assign m_axis_tlast = head_last & m_axis_tvalid;
  assign unload_done = m_axis_tvalid & m_axis_tready & head_last;

endmodule
