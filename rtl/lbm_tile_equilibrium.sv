module lbm_tile_equilibrium (
  input  logic               clk,
  input  logic signed [19:0] jx,
  input  logic signed [19:0] jy,
  input  logic signed [19:0] jz,
  input  logic [9:0][2:0]    jx_digits,
  input  logic [9:0][2:0]    jy_digits,
  input  logic [9:0][2:0]    jz_digits,
  input  logic signed [19:0] e_part,
  input  logic signed [23:0] eps_part,
  input  logic signed [21:0] dqx,
  input  logic signed [21:0] dqy,
  input  logic signed [21:0] dqz,
  input  logic signed [20:0] pxx3,
  input  logic signed [20:0] pixx3,
  input  logic signed [19:0] pww,
  input  logic signed [19:0] piww,
  input  logic signed [17:0] pxy,
  input  logic signed [17:0] pyz,
  input  logic signed [17:0] pxz,
  input  logic signed [18:0] mx,
  input  logic signed [18:0] my,
  input  logic signed [18:0] mz,
  output logic signed [29:0] d_e,
  output logic signed [28:0] d_eps,
  output logic signed [21:0] d_qx,
  output logic signed [21:0] d_qy,
  output logic signed [21:0] d_qz,
  output logic signed [24:0] d_pxx3,
  output logic signed [24:0] d_pixx3,
  output logic signed [23:0] d_pww,
  output logic signed [23:0] d_piww,
  output logic signed [23:0] d_pxy,
  output logic signed [23:0] d_pyz,
  output logic signed [23:0] d_pxz,
  output logic signed [18:0] d_mx,
  output logic signed [18:0] d_my,
  output logic signed [18:0] d_mz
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
  logic signed [23:0] eps_part_q;
  logic signed [20:0] pxx3_q;
  logic signed [20:0] pixx3_q;
  logic signed [19:0] pww_q;
  logic signed [19:0] piww_q;
  logic signed [23:0] d_pxy_q;
  logic signed [23:0] d_pyz_q;
  logic signed [23:0] d_pxz_q;
  logic signed [21:0] dqx_q;
  logic signed [21:0] dqy_q;
  logic signed [21:0] dqz_q;
  logic signed [18:0] mx_q;
  logic signed [18:0] my_q;
  logic signed [18:0] mz_q;

  localparam int MOMENT_WIDTH = 303;

  logic [MOMENT_WIDTH-1:0] moments;
  logic [MOMENT_WIDTH-1:0] moments_delayed;

  logic signed [19:0] e_part_d;
  logic signed [23:0] eps_part_d;
  logic signed [21:0] dqx_d;
  logic signed [21:0] dqy_d;
  logic signed [21:0] dqz_d;
  logic signed [20:0] pxx3_d;
  logic signed [20:0] pixx3_d;
  logic signed [19:0] pww_d;
  logic signed [19:0] piww_d;
  logic signed [17:0] pxy_d;
  logic signed [17:0] pyz_d;
  logic signed [17:0] pxz_d;
  logic signed [18:0] mx_d;
  logic signed [18:0] my_d;
  logic signed [18:0] mz_d;

  // momentum products
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_xx (.clk(clk), .a(jx), .digits(jx_digits), .product(p_xx));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_yy (.clk(clk), .a(jy), .digits(jy_digits), .product(p_yy));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_zz (.clk(clk), .a(jz), .digits(jz_digits), .product(p_zz));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_xy (.clk(clk), .a(jy), .digits(jx_digits), .product(p_xy));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_yz (.clk(clk), .a(jz), .digits(jy_digits), .product(p_yz));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_xz (.clk(clk), .a(jx), .digits(jz_digits), .product(p_xz));

  // the other moments arrive one cycle before the products
  assign moments = {e_part, eps_part, dqx, dqy, dqz, pxx3, pixx3, pww, piww, pxy, pyz, pxz, mx, my, mz};

  lbm_tile_delay #(.WIDTH(MOMENT_WIDTH), .DEPTH(1)) u_delay (.clk(clk), .in(moments), .out(moments_delayed));

  assign {e_part_d, eps_part_d, dqx_d, dqy_d, dqz_d, pxx3_d, pixx3_d, pww_d, piww_d, pxy_d, pyz_d, pxz_d, mx_d, my_d, mz_d} = moments_delayed;

  // stage 1: sums of the products
  always_ff @(posedge clk) begin
    square_sum <= p_xx + p_yy + p_zz;
    e_offset <= e_part_d - p_xx - p_yy - p_zz;
    normal_xx <= 2 * p_xx - p_yy - p_zz;
    normal_ww <= p_yy - p_zz;
    eps_part_q <= eps_part_d;
    pxx3_q <= pxx3_d;
    pixx3_q <= pixx3_d;
    pww_q <= pww_d;
    piww_q <= piww_d;
    d_pxy_q <= pxy_d - p_xy;
    d_pyz_q <= pyz_d - p_yz;
    d_pxz_q <= pxz_d - p_xz;
    dqx_q <= dqx_d;
    dqy_q <= dqy_d;
    dqz_q <= dqz_d;
    mx_q <= mx_d;
    my_q <= my_d;
    mz_q <= mz_d;
  end

  // stage 2: scaled deviations from equilibrium
  always_ff @(posedge clk) begin
    d_e <= 19 * e_offset;
    d_eps <= eps_part_q + 11 * square_sum;
    d_qx <= dqx_q;
    d_qy <= dqy_q;
    d_qz <= dqz_q;
    d_pxx3 <= pxx3_q - normal_xx;
    d_pixx3 <= 2 * pixx3_q + normal_xx;
    d_pww <= pww_q - normal_ww;
    d_piww <= 2 * piww_q + normal_ww;
    d_pxy <= d_pxy_q;
    d_pyz <= d_pyz_q;
    d_pxz <= d_pxz_q;
    d_mx <= mx_q;
    d_my <= my_q;
    d_mz <= mz_q;
  end

endmodule
