module lbm_tile_equilibrium (
  input  logic               clk,
  input  logic signed [19:0] jx,
  input  logic signed [19:0] jy,
  input  logic signed [19:0] jz,
  input  logic [9:0][2:0]    jx_digits,
  input  logic [9:0][2:0]    jy_digits,
  input  logic [9:0][2:0]    jz_digits,
  input  logic signed [19:0] e_part,
  input  logic signed [17:0] pxy,
  input  logic signed [17:0] pyz,
  input  logic signed [17:0] pxz,
  input  logic signed [23:0] eps_part,
  input  logic signed [20:0] pxx3,
  input  logic signed [20:0] pixx3,
  input  logic signed [19:0] pww,
  input  logic signed [19:0] piww,
  output logic signed [29:0] d_e,
  output logic signed [28:0] d_eps,
  output logic signed [24:0] d_pxx3,
  output logic signed [24:0] d_pixx3,
  output logic signed [23:0] d_pww,
  output logic signed [23:0] d_piww,
  output logic signed [23:0] d_pxy,
  output logic signed [23:0] d_pyz,
  output logic signed [23:0] d_pxz
);

  logic signed [23:0] p_xx;
  logic signed [23:0] p_yy;
  logic signed [23:0] p_zz;
  logic signed [23:0] p_xy;
  logic signed [23:0] p_yz;
  logic signed [23:0] p_xz;

  logic signed [25:0] square_sum;
  logic signed [25:0] e_offset;
  logic signed [24:0] normal_xx;
  logic signed [23:0] normal_ww;
  logic signed [23:0] shear_xy;
  logic signed [23:0] shear_yz;
  logic signed [23:0] shear_xz;

  // momentum products, stages 3 and 4
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_xx (.clk(clk), .a(jx), .digits(jx_digits), .product(p_xx));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_yy (.clk(clk), .a(jy), .digits(jy_digits), .product(p_yy));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_zz (.clk(clk), .a(jz), .digits(jz_digits), .product(p_zz));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_xy (.clk(clk), .a(jy), .digits(jx_digits), .product(p_xy));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_yz (.clk(clk), .a(jz), .digits(jy_digits), .product(p_yz));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_xz (.clk(clk), .a(jx), .digits(jz_digits), .product(p_xz));

  // stage 5: sums of the products
  always_ff @(posedge clk) begin
    square_sum <= p_xx + p_yy + p_zz;
    e_offset <= e_part - p_xx - p_yy - p_zz;
    normal_xx <= 2 * p_xx - p_yy - p_zz;
    normal_ww <= p_yy - p_zz;
    shear_xy <= pxy - p_xy;
    shear_yz <= pyz - p_yz;
    shear_xz <= pxz - p_xz;
  end

  // stage 6: scaled deviations from equilibrium
  always_ff @(posedge clk) begin
    d_e <= 19 * e_offset;
    d_eps <= eps_part + 11 * square_sum;
    d_pxx3 <= pxx3 - normal_xx;
    d_pixx3 <= 2 * pixx3 + normal_xx;
    d_pww <= pww - normal_ww;
    d_piww <= 2 * piww + normal_ww;
    d_pxy <= shear_xy;
    d_pyz <= shear_yz;
    d_pxz <= shear_xz;
  end

endmodule
