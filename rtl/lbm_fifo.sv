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

  // The writer holds a credit for each entry, output register included, so
  // there is no full flag.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  logic [WIDTH-1:0]        storage [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    head_free;
  logic                    head_take;
  logic [WIDTH-1:0]        head_next;

  assign head_free = ~out_valid | out_ready;
  assign head_take = head_free & ((stored != '0) | in_valid);

  // storage
  // Every beat is stored, and one that passes straight to the head is
  // skipped by the read pointer. This keeps out_ready, which arrives late
  // from the port, off the storage enables.
  always_ff @(posedge clk) begin
    if (in_valid)
      storage[write_pointer] <= in_data;
  end

  // head
  always_comb begin
    if (stored != '0)
      head_next = storage[read_pointer];
    else
      head_next = in_data;
  end

  always_ff @(posedge clk) begin
    if (head_free)
      out_data <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      out_valid <= ~head_free | head_take;
      if (in_valid)
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      if (head_take)
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      stored <= stored + (POINTER_BITS + 1)'(in_valid) - (POINTER_BITS + 1)'(head_take);
    end
  end

endmodule
