module lbm_tile_inverse (
  input  logic               clk,
  input  logic signed [30:0] r_e,
  input  logic signed [29:0] r_eps,
  input  logic signed [22:0] r_qx,
  input  logic signed [22:0] r_qy,
  input  logic signed [22:0] r_qz,
  input  logic signed [25:0] r_pxx3,
  input  logic signed [25:0] r_pixx3,
  input  logic signed [24:0] r_pww,
  input  logic signed [24:0] r_piww,
  input  logic signed [24:0] r_pxy,
  input  logic signed [24:0] r_pyz,
  input  logic signed [24:0] r_pxz,
  input  logic signed [19:0] r_mx,
  input  logic signed [19:0] r_my,
  input  logic signed [19:0] r_mz,
  output logic signed [35:0] a0,
  output logic signed [35:0] a1,
  output logic signed [35:0] a2,
  output logic signed [35:0] a3,
  output logic signed [35:0] a4,
  output logic signed [35:0] a5,
  output logic signed [35:0] a6,
  output logic signed [35:0] a7,
  output logic signed [35:0] a8,
  output logic signed [35:0] a9,
  output logic signed [35:0] a10,
  output logic signed [35:0] a11,
  output logic signed [35:0] a12,
  output logic signed [35:0] a13,
  output logic signed [35:0] a14,
  output logic signed [35:0] a15,
  output logic signed [35:0] a16,
  output logic signed [35:0] a17,
  output logic signed [35:0] a18
);

  logic signed [35:0] e;
  logic signed [35:0] eps;
  logic signed [35:0] pxx3;
  logic signed [35:0] pixx3;
  logic signed [35:0] pww;
  logic signed [35:0] piww;
  logic signed [35:0] qx;
  logic signed [35:0] qy;
  logic signed [35:0] qz;
  logic signed [35:0] mx;
  logic signed [35:0] my;
  logic signed [35:0] mz;

  logic signed [35:0] rest;
  logic signed [35:0] axis_base;
  logic signed [35:0] x_part;
  logic signed [35:0] y_part;
  logic signed [35:0] z_part;
  logic signed [35:0] diagonal_base;
  logic signed [35:0] face_base;
  logic signed [35:0] ww;
  logic signed [35:0] odd [4:9];
  logic signed [22:0] r_qx_q;
  logic signed [22:0] r_qy_q;
  logic signed [22:0] r_qz_q;
  logic signed [24:0] r_pxy_q;
  logic signed [24:0] r_pyz_q;
  logic signed [24:0] r_pxz_q;

  logic signed [35:0] q4x;
  logic signed [35:0] q4y;
  logic signed [35:0] q4z;
  logic signed [35:0] pxy;
  logic signed [35:0] pyz;
  logic signed [35:0] pxz;

  // align each relaxed moment to 25 fraction bits
  assign e = 36'(r_e);
  assign eps = 36'(r_eps) <<< 3;
  assign qx = 36'(r_qx) <<< 5;
  assign qy = 36'(r_qy) <<< 5;
  assign qz = 36'(r_qz) <<< 5;
  assign pxx3 = 36'(r_pxx3) <<< 6;
  assign pixx3 = 36'(r_pixx3) <<< 4;
  assign pww = 36'(r_pww) <<< 8;
  assign piww = 36'(r_piww) <<< 6;
  assign mx = 36'(r_mx) <<< 8;
  assign my = 36'(r_my) <<< 8;
  assign mz = 36'(r_mz) <<< 8;

  // stage 1: terms shared between directions, and the odd part of each diagonal pair
  always_ff @(posedge clk) begin
    rest <= 12 * eps - 30 * e;
    axis_base <= -11 * e - 4 * eps;
    x_part <= 2 * pxx3 - 4 * pixx3;
    y_part <= 2 * pixx3 - pxx3 + pww - 2 * piww;
    z_part <= 2 * pixx3 - pxx3 - pww + 2 * piww;
    diagonal_base <= 8 * e + eps + pxx3 + pixx3;
    face_base <= 8 * e + eps - 2 * pxx3 - 2 * pixx3;
    ww <= pww + piww;
    odd[4] <= qx + qy + mx - my;
    odd[5] <= qx - qy + mx + my;
    odd[6] <= qx + qz - mx + mz;
    odd[7] <= qx - qz - mx - mz;
    odd[8] <= qy + qz + my - mz;
    odd[9] <= qy - qz + my + mz;
    r_qx_q <= r_qx;
    r_qy_q <= r_qy;
    r_qz_q <= r_qz;
    r_pxy_q <= r_pxy;
    r_pyz_q <= r_pyz;
    r_pxz_q <= r_pxz;
  end

  assign q4x = 36'(r_qx_q) <<< 7;
  assign q4y = 36'(r_qy_q) <<< 7;
  assign q4z = 36'(r_qz_q) <<< 7;
  assign pxy = 36'(r_pxy_q) <<< 9;
  assign pyz = 36'(r_pyz_q) <<< 9;
  assign pxz = 36'(r_pxz_q) <<< 9;

  // stage 2: the change of every direction
  always_ff @(posedge clk) begin
    a0 <= rest;
    a1 <= axis_base + x_part - q4x;
    a2 <= axis_base + x_part + q4x;
    a3 <= axis_base + y_part - q4y;
    a4 <= axis_base + y_part + q4y;
    a5 <= axis_base + z_part - q4z;
    a6 <= axis_base + z_part + q4z;
    a7 <= diagonal_base + ww + pxy + odd[4];
    a8 <= diagonal_base + ww + pxy - odd[4];
    a9 <= diagonal_base + ww - pxy + odd[5];
    a10 <= diagonal_base + ww - pxy - odd[5];
    a11 <= diagonal_base - ww + pxz + odd[6];
    a12 <= diagonal_base - ww + pxz - odd[6];
    a13 <= diagonal_base - ww - pxz + odd[7];
    a14 <= diagonal_base - ww - pxz - odd[7];
    a15 <= face_base + pyz + odd[8];
    a16 <= face_base + pyz - odd[8];
    a17 <= face_base - pyz + odd[9];
    a18 <= face_base - pyz - odd[9];
  end

endmodule
