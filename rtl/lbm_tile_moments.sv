module lbm_tile_moments (
  input  logic               clk,
  input  logic [303:0]       f,
  output logic signed [19:0] jx,
  output logic signed [19:0] jy,
  output logic signed [19:0] jz,
  output logic [9:0][2:0]    jx_digits,
  output logic [9:0][2:0]    jy_digits,
  output logic [9:0][2:0]    jz_digits,
  output logic signed [19:0] e_part,
  output logic signed [23:0] eps_part,
  output logic signed [21:0] dqx,
  output logic signed [21:0] dqy,
  output logic signed [21:0] dqz,
  output logic signed [20:0] pxx3,
  output logic signed [20:0] pixx3,
  output logic signed [19:0] pww,
  output logic signed [19:0] piww,
  output logic signed [17:0] pxy,
  output logic signed [17:0] pyz,
  output logic signed [17:0] pxz,
  output logic signed [18:0] mx,
  output logic signed [18:0] my,
  output logic signed [18:0] mz
);

  logic signed [15:0] site [19];

  logic signed [16:0] t1;
  logic signed [16:0] t2;
  logic signed [16:0] t3;
  logic signed [16:0] s1;
  logic signed [17:0] a23;
  logic signed [17:0] b23;
  logic signed [17:0] a45;
  logic signed [17:0] b45;
  logic signed [17:0] u45;
  logic signed [17:0] v45;
  logic signed [17:0] a67;
  logic signed [17:0] b67;
  logic signed [17:0] u67;
  logic signed [17:0] v67;
  logic signed [17:0] a89;
  logic signed [17:0] b89;
  logic signed [17:0] u89;
  logic signed [17:0] v89;
  logic signed [15:0] rest;

  logic signed [19:0] jx_sum;
  logic signed [19:0] jy_sum;
  logic signed [19:0] jz_sum;
  logic [9:0][2:0]    jx_encoded;
  logic [9:0][2:0]    jy_encoded;
  logic [9:0][2:0]    jz_encoded;

  logic signed [19:0] e_part_2;
  logic signed [18:0] axis;
  logic signed [19:0] diagonal;
  logic signed [15:0] rest_2;
  logic signed [19:0] gx;
  logic signed [19:0] gy;
  logic signed [19:0] gz;
  logic signed [20:0] pxx3_2;
  logic signed [20:0] pixx3_2;
  logic signed [19:0] pww_2;
  logic signed [19:0] piww_2;
  logic signed [17:0] pxy_2;
  logic signed [17:0] pyz_2;
  logic signed [17:0] pxz_2;
  logic signed [18:0] mx_2;
  logic signed [18:0] my_2;
  logic signed [18:0] mz_2;

  always_comb begin
    for (int i = 0; i < 19; i++) begin
      site[i] = $signed(f[16*i +: 16]);
    end
  end

  // stage 1: sums and differences over one or two opposite pairs
  always_ff @(posedge clk) begin
    t1 <= site[1] - site[2];
    t2 <= site[3] - site[4];
    t3 <= site[5] - site[6];
    s1 <= site[1] + site[2];
    a23 <= site[3] + site[4] + site[5] + site[6];
    b23 <= site[3] + site[4] - site[5] - site[6];
    a45 <= site[7] + site[8] + site[9] + site[10];
    b45 <= site[7] + site[8] - site[9] - site[10];
    u45 <= site[7] - site[8] + site[9] - site[10];
    v45 <= site[7] - site[8] - site[9] + site[10];
    a67 <= site[11] + site[12] + site[13] + site[14];
    b67 <= site[11] + site[12] - site[13] - site[14];
    u67 <= site[11] - site[12] + site[13] - site[14];
    v67 <= site[11] - site[12] - site[13] + site[14];
    a89 <= site[15] + site[16] + site[17] + site[18];
    b89 <= site[15] + site[16] - site[17] - site[18];
    u89 <= site[15] - site[16] + site[17] - site[18];
    v89 <= site[15] - site[16] - site[17] + site[18];
    rest <= site[0];
  end

  // stage 2: momentum, with its radix-4 digits for the products, and the other moments
  assign jx_sum = t1 + u45 + u67;
  assign jy_sum = t2 + v45 + u89;
  assign jz_sum = t3 + v67 + v89;

  lbm_tile_booth #(.WIDTH(20)) u_jx_digits (.value(jx_sum), .digits(jx_encoded));
  lbm_tile_booth #(.WIDTH(20)) u_jy_digits (.value(jy_sum), .digits(jy_encoded));
  lbm_tile_booth #(.WIDTH(20)) u_jz_digits (.value(jz_sum), .digits(jz_encoded));

  always_ff @(posedge clk) begin
    jx <= jx_sum;
    jy <= jy_sum;
    jz <= jz_sum;
    jx_digits <= jx_encoded;
    jy_digits <= jy_encoded;
    jz_digits <= jz_encoded;
    e_part_2 <= a45 + a67 + a89 - rest;
    axis <= s1 + a23;
    diagonal <= a45 + a67 + a89;
    rest_2 <= rest;
    gx <= u45 + u67 - 2 * t1;
    gy <= v45 + u89 - 2 * t2;
    gz <= v67 + v89 - 2 * t3;
    pxx3_2 <= 2 * s1 - a23 + a45 + a67 - 2 * a89;
    pixx3_2 <= 2 * a23 - 4 * s1 + a45 + a67 - 2 * a89;
    pww_2 <= b23 + a45 - a67;
    piww_2 <= a45 - a67 - 2 * b23;
    pxy_2 <= b45;
    pyz_2 <= b89;
    pxz_2 <= b67;
    mx_2 <= u45 - u67;
    my_2 <= u89 - v45;
    mz_2 <= v67 - v89;
  end

  // stage 3: e and eps combined with rho, and the scaled q deviations
  always_ff @(posedge clk) begin
    e_part <= e_part_2;
    eps_part <= 18 * rest_2 - 14 * axis - 4 * diagonal;
    dqx <= 5 * gx;
    dqy <= 5 * gy;
    dqz <= 5 * gz;
    pxx3 <= pxx3_2;
    pixx3 <= pixx3_2;
    pww <= pww_2;
    piww <= piww_2;
    pxy <= pxy_2;
    pyz <= pyz_2;
    pxz <= pxz_2;
    mx <= mx_2;
    my <= my_2;
    mz <= mz_2;
  end

endmodule
