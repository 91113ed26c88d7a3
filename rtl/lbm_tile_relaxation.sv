module lbm_tile_relaxation (
  input  logic               clk,
  input  logic [239:0]       coef,
  input  logic signed [29:0] d_e,
  input  logic signed [28:0] d_eps,
  input  logic signed [21:0] d_qx,
  input  logic signed [21:0] d_qy,
  input  logic signed [21:0] d_qz,
  input  logic signed [24:0] d_pxx3,
  input  logic signed [24:0] d_pixx3,
  input  logic signed [23:0] d_pww,
  input  logic signed [23:0] d_piww,
  input  logic signed [23:0] d_pxy,
  input  logic signed [23:0] d_pyz,
  input  logic signed [23:0] d_pxz,
  input  logic signed [18:0] d_mx,
  input  logic signed [18:0] d_my,
  input  logic signed [18:0] d_mz,
  output logic signed [30:0] r_e,
  output logic signed [29:0] r_eps,
  output logic signed [22:0] r_qx,
  output logic signed [22:0] r_qy,
  output logic signed [22:0] r_qz,
  output logic signed [25:0] r_pxx3,
  output logic signed [25:0] r_pixx3,
  output logic signed [24:0] r_pww,
  output logic signed [24:0] r_piww,
  output logic signed [24:0] r_pxy,
  output logic signed [24:0] r_pyz,
  output logic signed [24:0] r_pxz,
  output logic signed [19:0] r_mx,
  output logic signed [19:0] r_my,
  output logic signed [19:0] r_mz
);

  logic [7:0][2:0] coef_encoded [15];
  logic [7:0][2:0] coef_low_digits [15];
  logic [8:0][2:0] coef_digits [15];

  // Radix-4 digits of each coefficient, registered once because coef is
  // stable during a run. Encoded as a signed word, the coefficient lacks
  // 2^16 times its top bit, which the ninth digit adds back.
  for (genvar k = 0; k < 15; k++) begin : encoder
    lbm_tile_booth #(.WIDTH(16)) u_digits (.value(coef[16*k +: 16]), .digits(coef_encoded[k]));
    assign coef_digits[k] = {{2'b00, coef[16*k+15]}, coef_low_digits[k]};
  end

  always_ff @(posedge clk) begin
    coef_low_digits <= coef_encoded;
  end

  // deviation times coefficient, rounded at 15 bits, stages 7 and 8
  lbm_tile_product #(.A_WIDTH(30), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(31)) u_e (.clk(clk), .a(d_e), .digits(coef_digits[0]), .product(r_e));
  lbm_tile_product #(.A_WIDTH(29), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(30)) u_eps (.clk(clk), .a(d_eps), .digits(coef_digits[1]), .product(r_eps));
  lbm_tile_product #(.A_WIDTH(22), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(23)) u_qx (.clk(clk), .a(d_qx), .digits(coef_digits[2]), .product(r_qx));
  lbm_tile_product #(.A_WIDTH(22), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(23)) u_qy (.clk(clk), .a(d_qy), .digits(coef_digits[3]), .product(r_qy));
  lbm_tile_product #(.A_WIDTH(22), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(23)) u_qz (.clk(clk), .a(d_qz), .digits(coef_digits[4]), .product(r_qz));
  lbm_tile_product #(.A_WIDTH(25), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(26)) u_pxx3 (.clk(clk), .a(d_pxx3), .digits(coef_digits[5]), .product(r_pxx3));
  lbm_tile_product #(.A_WIDTH(25), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(26)) u_pixx3 (.clk(clk), .a(d_pixx3), .digits(coef_digits[6]), .product(r_pixx3));
  lbm_tile_product #(.A_WIDTH(24), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(25)) u_pww (.clk(clk), .a(d_pww), .digits(coef_digits[7]), .product(r_pww));
  lbm_tile_product #(.A_WIDTH(24), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(25)) u_piww (.clk(clk), .a(d_piww), .digits(coef_digits[8]), .product(r_piww));
  lbm_tile_product #(.A_WIDTH(24), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(25)) u_pxy (.clk(clk), .a(d_pxy), .digits(coef_digits[9]), .product(r_pxy));
  lbm_tile_product #(.A_WIDTH(24), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(25)) u_pyz (.clk(clk), .a(d_pyz), .digits(coef_digits[10]), .product(r_pyz));
  lbm_tile_product #(.A_WIDTH(24), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(25)) u_pxz (.clk(clk), .a(d_pxz), .digits(coef_digits[11]), .product(r_pxz));
  lbm_tile_product #(.A_WIDTH(19), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(20)) u_mx (.clk(clk), .a(d_mx), .digits(coef_digits[12]), .product(r_mx));
  lbm_tile_product #(.A_WIDTH(19), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(20)) u_my (.clk(clk), .a(d_my), .digits(coef_digits[13]), .product(r_my));
  lbm_tile_product #(.A_WIDTH(19), .DIGITS(9), .SHIFT(15), .OUT_WIDTH(20)) u_mz (.clk(clk), .a(d_mz), .digits(coef_digits[14]), .product(r_mz));

endmodule
