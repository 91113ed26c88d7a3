module lbm_tile_booth_mutant #(
  parameter int WIDTH = 20,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]             value,
  output logic [DIGITS-1:0][2:0]       digits
);

  logic [2*DIGITS:0] pairs;

  assign pairs = {{(2 * DIGITS - WIDTH){value[WIDTH-1]}}, value, 1'b0};

  // radix-4 digit k as {negative, double, single}
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0] bits;
      bits = pairs[2*k +: 3];
      // the term bits[1] & bits[0] stuck at 0, as the sign-off mutant
      digits[k][2] = bits[2] & ~(1'b0);
      digits[k][1] = (bits == 3'b011) || (bits == 3'b100);
      digits[k][0] = bits[1] ^ bits[0];
    end
  end

endmodule
