module lbm_tile_moments (
  input  logic               clk,
  input  logic [303:0]       f,
  input  logic [303:0]       f_2,
  input  logic [303:0]       f_4,
  input  logic signed [15:0] rest_3,
  input  logic signed [15:0] rest_4,
  output logic signed [19:0] jx,
  output logic signed [19:0] jy,
  output logic signed [19:0] jz,
  output logic [9:0][2:0]    jx_digits,
  output logic [9:0][2:0]    jy_digits,
  output logic [9:0][2:0]    jz_digits,
  output logic signed [19:0] e_part,
  output logic signed [17:0] pxy,
  output logic signed [17:0] pyz,
  output logic signed [17:0] pxz,
  output logic signed [23:0] eps_part,
  output logic signed [20:0] pxx3,
  output logic signed [20:0] pixx3,
  output logic signed [19:0] pww,
  output logic signed [19:0] piww,
  output logic signed [21:0] d_qx,
  output logic signed [21:0] d_qy,
  output logic signed [21:0] d_qz,
  output logic signed [18:0] d_mx,
  output logic signed [18:0] d_my,
  output logic signed [18:0] d_mz
);

  logic signed [15:0] site [19];
  logic signed [15:0] even [19];
  logic signed [15:0] odd [19];

  logic signed [16:0] jx_pair;
  logic signed [16:0] jy_pair;
  logic signed [16:0] jz_pair;
  logic signed [17:0] jx_xy;
  logic signed [17:0] jy_xy;
  logic signed [17:0] jz_xz;
  logic signed [17:0] jx_xz;
  logic signed [17:0] jy_yz;
  logic signed [17:0] jz_yz;

  logic signed [19:0] jx_sum;
  logic signed [19:0] jy_sum;
  logic signed [19:0] jz_sum;
  logic [9:0][2:0]    jx_encoded;
  logic [9:0][2:0]    jy_encoded;
  logic [9:0][2:0]    jz_encoded;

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

  logic signed [18:0] axis;
  logic signed [19:0] diagonal;
  logic signed [20:0] pxx3_4;
  logic signed [20:0] pixx3_4;
  logic signed [19:0] pww_4;
  logic signed [19:0] piww_4;

  always_comb begin
    for (int i = 0; i < 19; i++) begin
      site[i] = $signed(f[16*i +: 16]);
      even[i] = $signed(f_2[16*i +: 16]);
      odd[i] = $signed(f_4[16*i +: 16]);
    end
  end

  // stage 1: momentum over the axis pair and the diagonal pairs of each plane
  always_ff @(posedge clk) begin
    jx_pair <= site[1] - site[2];
    jy_pair <= site[3] - site[4];
    jz_pair <= site[5] - site[6];
    jx_xy <= site[7] - site[8] + site[9] - site[10];
    jy_xy <= site[7] - site[8] - site[9] + site[10];
    jz_xz <= site[11] - site[12] - site[13] + site[14];
    jx_xz <= site[11] - site[12] + site[13] - site[14];
    jy_yz <= site[15] - site[16] + site[17] - site[18];
    jz_yz <= site[15] - site[16] - site[17] + site[18];
  end

  // stage 2: momentum, with its radix-4 digits for the products
  assign jx_sum = jx_pair + jx_xy + jx_xz;
  assign jy_sum = jy_pair + jy_xy + jy_yz;
  assign jz_sum = jz_pair + jz_xz + jz_yz;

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
  end

  // The even moments start from the delay line two stages after the
  // momentum and the odd ones four, so that each arrives as the deviations
  // need it.

  // stage 3: even sums and differences over one or two opposite pairs
  always_ff @(posedge clk) begin
    s1 <= even[1] + even[2];
    a23 <= even[3] + even[4] + even[5] + even[6];
    b23 <= even[3] + even[4] - even[5] - even[6];
    a45 <= even[7] + even[8] + even[9] + even[10];
    b45 <= even[7] + even[8] - even[9] - even[10];
    a67 <= even[11] + even[12] + even[13] + even[14];
    b67 <= even[11] + even[12] - even[13] - even[14];
    a89 <= even[15] + even[16] + even[17] + even[18];
    b89 <= even[15] + even[16] - even[17] - even[18];
  end

  // stage 4: even moments
  always_ff @(posedge clk) begin
    e_part <= a45 + a67 + a89 - rest_3;
    pxy <= b45;
    pyz <= b89;
    pxz <= b67;
    axis <= s1 + a23;
    diagonal <= a45 + a67 + a89;
    pxx3_4 <= 2 * s1 - a23 + a45 + a67 - 2 * a89;
    pixx3_4 <= 2 * a23 - 4 * s1 + a45 + a67 - 2 * a89;
    pww_4 <= b23 + a45 - a67;
    piww_4 <= a45 - a67 - 2 * b23;
  end

  // stage 5: eps combined with rho, and odd differences over one or two opposite pairs
  always_ff @(posedge clk) begin
    eps_part <= 18 * rest_4 - 14 * axis - 4 * diagonal;
    pxx3 <= pxx3_4;
    pixx3 <= pixx3_4;
    pww <= pww_4;
    piww <= piww_4;
    t1 <= odd[1] - odd[2];
    t2 <= odd[3] - odd[4];
    t3 <= odd[5] - odd[6];
    u45 <= odd[7] - odd[8] + odd[9] - odd[10];
    v45 <= odd[7] - odd[8] - odd[9] + odd[10];
    u67 <= odd[11] - odd[12] + odd[13] - odd[14];
    v67 <= odd[11] - odd[12] - odd[13] + odd[14];
    u89 <= odd[15] - odd[16] + odd[17] - odd[18];
    v89 <= odd[15] - odd[16] - odd[17] + odd[18];
  end

  // stage 6: the scaled q deviations and the m moments, which have no equilibrium part
  always_ff @(posedge clk) begin
    d_qx <= 5 * (u45 + u67) - 10 * t1;
    d_qy <= 5 * (v45 + u89) - 10 * t2;
    d_qz <= 5 * (v67 + v89) - 10 * t3;
    d_mx <= u45 - u67;
    d_my <= u89 - v45;
    d_mz <= v67 - v89;
  end

endmodule
