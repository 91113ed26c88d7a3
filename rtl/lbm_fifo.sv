module lbm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The output register is one of the DEPTH entries. The writer holds a
  // credit for each entry, so the FIFO has no full flag.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  logic [WIDTH-1:0]        storage [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    head_free;
  logic                    from_storage;
  logic                    bypass;
  logic                    store;

  assign head_free = ~out_valid | out_ready;
  assign from_storage = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & in_valid;
  assign store = in_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (from_storage)
      out_data <= storage[read_pointer];
    else if (head_free)
      out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (store)
      storage[write_pointer] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      out_valid <= ~head_free | from_storage | in_valid;
      if (store)
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      if (from_storage)
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      stored <= stored + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(from_storage);
    end
  end

endmodule
