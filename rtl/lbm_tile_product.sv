module lbm_tile_product #(
  parameter int A_WIDTH = 20,
  parameter int DIGITS = 10,
  parameter int SHIFT = 14,
  parameter int OUT_WIDTH = 24
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic [DIGITS-1:0][2:0]      digits,
  output logic signed [OUT_WIDTH-1:0] product
);

  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int WIDTH = OUT_WIDTH + SHIFT;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int rows, input int levels);
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  // Each row is stored with its sign bit inverted, which is the row plus
  // 2^(ROW_WIDTH-1). One constant row takes those offsets back out.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int k = 0; k < DIGITS; k++) begin
      offset = offset - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k));
    end
    return offset;
  endfunction

  // columns of the last carry row that can be 1, found by running the tree on masks
  function automatic logic [WIDTH-1:0] carry_columns();
    logic [WIDTH-1:0] mask [ROWS];
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    int rows;
    int groups;
    for (int k = 0; k < DIGITS; k++) begin
      mask[k] = WIDTH'({ROW_WIDTH{1'b1}}) << (2 * k);
    end
    x = sign_offset();
    for (int k = 0; k < DIGITS; k++) begin
      x = x | (WIDTH'(1) << (2 * k));
    end
    mask[DIGITS] = x;
    rows = ROWS;
    while (rows > 2) begin
      groups = rows / 3;
      for (int g = 0; g < groups; g++) begin
        x = mask[3*g];
        y = mask[3*g+1];
        z = mask[3*g+2];
        mask[2*g] = x | y | z;
        mask[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int i = 3 * groups; i < rows; i++) begin
        mask[i-groups] = mask[i];
      end
      rows = rows - groups;
    end
    return mask[1];
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam logic [WIDTH-1:0] OFFSET = sign_offset();
  localparam logic [WIDTH-1:0] CARRY_COLUMNS = carry_columns();
  localparam int CARRY_BITS = $countones(CARRY_COLUMNS);

  function automatic logic [CARRY_BITS-1:0] compress(input logic [WIDTH-1:0] value);
    logic [CARRY_BITS-1:0] stored;
    int n;
    n = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (CARRY_COLUMNS[i]) begin
        stored[n] = value[i];
        n++;
      end
    end
    return stored;
  endfunction

  function automatic logic [WIDTH-1:0] expand(input logic [CARRY_BITS-1:0] stored);
    logic [WIDTH-1:0] value;
    int n;
    value = '0;
    n = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (CARRY_COLUMNS[i]) begin
        value[i] = stored[n];
        n++;
      end
    end
    return value;
  endfunction

  logic [ROW_WIDTH-1:0]  single;
  logic [ROW_WIDTH-1:0]  double;
  logic [WIDTH-1:0]      partial [ROWS];
  logic [WIDTH-1:0]      negative_row;
  logic [WIDTH-1:0]      sum;
  logic [CARRY_BITS-1:0] carry;
  logic [WIDTH-1:0]      full;
  logic                  round_up;

  // the negative bits share a row with the offsets, below their lowest bit
  if (2 * (DIGITS - 1) >= ROW_WIDTH - 1) begin : layout_check
    $error("too many digits for a of this width");
  end

  assign single = ROW_WIDTH'(a);
  assign double = {a, 1'b0};

  // rows of 0, a or 2a, inverted for a negative digit
  always_comb begin
    negative_row = OFFSET;
    for (int k = 0; k < DIGITS; k++) begin
      logic [ROW_WIDTH-1:0] magnitude;
      logic [ROW_WIDTH-1:0] selected;
      magnitude = ({ROW_WIDTH{digits[k][0]}} & single) | ({ROW_WIDTH{digits[k][1]}} & double);
      selected = magnitude ^ {ROW_WIDTH{digits[k][2]}};
      partial[k] = WIDTH'({~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]}) << (2 * k);
      negative_row[2*k] = digits[k][2];
    end
    partial[DIGITS] = negative_row;
  end

  // carry-save tree of full adders, kept modulo 2^WIDTH
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int INPUTS = rows_after(ROWS, l);
    localparam int GROUPS = INPUTS / 3;
    logic [WIDTH-1:0] in [INPUTS];
    logic [WIDTH-1:0] out [INPUTS-GROUPS];
    if (l == 0) begin : first
      assign in = partial;
    end else begin : next
      assign in = level[l-1].out;
    end
    for (genvar g = 0; g < GROUPS; g++) begin : adder
      assign out[2*g] = in[3*g] ^ in[3*g+1] ^ in[3*g+2];
      assign out[2*g+1] = ((in[3*g] & in[3*g+1]) | (in[3*g] & in[3*g+2]) | (in[3*g+1] & in[3*g+2])) << 1;
    end
    for (genvar i = 3 * GROUPS; i < INPUTS; i++) begin : pass
      assign out[i-GROUPS] = in[i];
    end
  end

  always_ff @(posedge clk) begin
    sum <= level[LEVELS-1].out[0];
    carry <= compress(level[LEVELS-1].out[1]);
  end

  // carry propagation, then round to nearest even
  assign full = sum + expand(carry);
  assign round_up = full[SHIFT-1] & ((|full[SHIFT-2:0]) | full[SHIFT]);

  always_ff @(posedge clk) begin
    product <= $signed(full[WIDTH-1:SHIFT]) + $signed({1'b0, round_up});
  end

endmodule
