module lbm_bank_pair #(
  parameter bit WRAP = 1'b0,
  parameter int OFFSET_Y = 0,
  parameter int OFFSET_Z = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         current,
  input  logic         step_valid,
  input  logic [7:0]   step_address,
  input  logic         unload_valid,
  input  logic         unload_low,
  input  logic         unload_high,
  input  logic [7:0]   unload_address,
  input  logic [7:0]   unload_next_address,
  input  logic         write_valid,
  input  logic         write_low,
  input  logic         write_high,
  input  logic [7:0]   write_address,
  input  logic [7:0]   write_next_address,
  input  logic         write_keep_low,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  output logic         read_low,
  output logic         read_high
);

  localparam logic [3:0] STEP_Y = 4'(OFFSET_Y);
  localparam logic [3:0] STEP_Z = 4'(OFFSET_Z);

  logic         current_a1;
  logic         step_valid_a1;
  logic [7:0]   step_address_a1;
  logic         unload_valid_a1;
  logic         unload_low_a1;
  logic         unload_high_a1;
  logic [7:0]   unload_address_a1;
  logic [7:0]   unload_next_address_a1;
  logic         write_valid_a1;
  logic         write_low_a1;
  logic         write_high_a1;
  logic [7:0]   write_address_a1;
  logic [7:0]   write_next_address_a1;
  logic         write_keep_low_a1;
  logic         low_s;
  logic         high_s;
  logic         low_r0;
  logic         high_r0;
  logic         read_buffer;
  logic         select_buffer;
  logic         read_enable;
  logic [7:0]   read_address;
  logic         write_enable;
  logic [7:0]   write_target;
  logic         enable_a;
  logic         enable_b;
  logic         write_a;
  logic         write_b;
  logic [7:0]   address_a;
  logic [7:0]   address_b;
  logic [127:0] write_register;
  logic [127:0] data_a;
  logic [127:0] data_b;

  // request registers
  // Every request reaches the pair through a register of its own, because
  // the controller and the unload issuer are up to 500 um away.
  always_ff @(posedge clk) begin
    current_a1 <= current;
    step_address_a1 <= step_address;
    unload_low_a1 <= unload_low;
    unload_high_a1 <= unload_high;
    unload_address_a1 <= unload_address;
    write_low_a1 <= write_low;
    write_high_a1 <= write_high;
    write_address_a1 <= write_address;
    write_keep_low_a1 <= write_keep_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_a1 <= 1'b0;
      unload_valid_a1 <= 1'b0;
      write_valid_a1 <= 1'b0;
    end else begin
      step_valid_a1 <= step_valid;
      unload_valid_a1 <= unload_valid;
      write_valid_a1 <= write_valid;
    end
  end

  if (WRAP) begin : g_wrap
    always_ff @(posedge clk) begin
      unload_next_address_a1 <= unload_next_address;
      write_next_address_a1 <= write_next_address;
    end
  end else begin : g_no_wrap
    assign unload_next_address_a1 = '0;
    assign write_next_address_a1 = '0;
  end

  // read request
  // The second word of a beat whose first word is direction 18 belongs to
  // bank 0 at the next address, so bank 0 alone takes the next address.
  assign read_enable = step_valid_a1 | (unload_valid_a1 & (unload_low_a1 | unload_high_a1));

  always_comb begin
    if (step_valid_a1)
      read_address = {step_address_a1[7:4] - STEP_Z, step_address_a1[3:0] - STEP_Y};
    else if (WRAP && unload_high_a1 && !unload_low_a1)
      read_address = unload_next_address_a1;
    else
      read_address = unload_address_a1;
  end

  // write request
  assign write_enable = write_valid_a1 & (write_low_a1 | write_high_a1);

  always_comb begin
    if (WRAP && write_high_a1 && !write_low_a1)
      write_target = write_next_address_a1;
    else
      write_target = write_address_a1;
  end

  // bank roles
  always_ff @(posedge clk) begin
    read_buffer <= current_a1;
    select_buffer <= current_a1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
    end else if (read_buffer) begin
      enable_a <= write_enable;
      enable_b <= read_enable;
    end else begin
      enable_a <= read_enable;
      enable_b <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_buffer) begin
      address_a <= write_target;
      address_b <= read_address;
    end else begin
      address_a <= read_address;
      address_b <= write_target;
    end
    write_a <= read_buffer;
    write_b <= ~read_buffer;
  end

  // write register
  always_ff @(posedge clk) begin
    if (!write_keep_low_a1)
      write_register[63:0] <= write_data[63:0];
    write_register[127:64] <= write_data[127:64];
  end

  lbm_sram u_bank_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (write_register),
    .read_data  (data_a)
  );

  lbm_sram u_bank_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (write_register),
    .read_data  (data_b)
  );

  // select register
  always_ff @(posedge clk) begin
    if (select_buffer)
      read_data <= data_b;
    else
      read_data <= data_a;
  end

  // unload word tags, beside the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_s <= 1'b0;
      high_s <= 1'b0;
      low_r0 <= 1'b0;
      high_r0 <= 1'b0;
      read_low <= 1'b0;
      read_high <= 1'b0;
    end else begin
      low_s <= unload_valid_a1 & unload_low_a1;
      high_s <= unload_valid_a1 & unload_high_a1;
      low_r0 <= low_s;
      high_r0 <= high_s;
      read_low <= low_r0;
      read_high <= high_r0;
    end
  end

endmodule
