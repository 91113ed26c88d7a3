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
  output logic signed [32:0] a7,
  output logic signed [32:0] a8,
  output logic signed [32:0] a9,
  output logic signed [32:0] a10,
  output logic signed [32:0] a11,
  output logic signed [32:0] a12,
  output logic signed [32:0] a13,
  output logic signed [32:0] a14,
  output logic signed [32:0] a15,
  output logic signed [32:0] a16,
  output logic signed [32:0] a17,
  output logic signed [32:0] a18
);

  logic signed [35:0] rest;
  logic signed [34:0] axis_base;
  logic signed [27:0] x_part;
  logic signed [28:0] y_part;
  logic signed [28:0] z_part;
  logic signed [30:0] diagonal_base;
  logic signed [31:0] face_base;
  logic signed [27:0] ww;
  logic signed [24:0] odd [4:9];
  logic signed [22:0] r_qx_q;
  logic signed [22:0] r_qy_q;
  logic signed [22:0] r_qz_q;
  logic signed [24:0] r_pxy_q;
  logic signed [24:0] r_pyz_q;
  logic signed [24:0] r_pxz_q;

  // A term of moment k carries 2^(11 - p_k), so several sums always end in
  // zero bits, which are not kept. x_part and ww hold 2^-6 of their sums,
  // y_part, z_part and odd 2^-5, the two diagonal bases 2^-3, rest and a0
  // 2^-1, and a7 to a18 hold A_i / 8.

  // stage 9: terms shared between directions, and the odd part of each diagonal pair
  always_ff @(posedge clk) begin
    rest <= 48 * r_eps - 15 * r_e;
    axis_base <= -11 * r_e - 32 * r_eps;
    x_part <= 2 * r_pxx3 - r_pixx3;
    y_part <= r_pixx3 - 2 * r_pxx3 + 8 * r_pww - 4 * r_piww;
    z_part <= r_pixx3 - 2 * r_pxx3 - 8 * r_pww + 4 * r_piww;
    diagonal_base <= r_e + r_eps + 8 * r_pxx3 + 2 * r_pixx3;
    face_base <= r_e + r_eps - 16 * r_pxx3 - 4 * r_pixx3;
    ww <= 4 * r_pww + r_piww;
    odd[4] <= r_qx + r_qy + 8 * (r_mx - r_my);
    odd[5] <= r_qx - r_qy + 8 * (r_mx + r_my);
    odd[6] <= r_qx + r_qz + 8 * (r_mz - r_mx);
    odd[7] <= r_qx - r_qz - 8 * (r_mx + r_mz);
    odd[8] <= r_qy + r_qz + 8 * (r_my - r_mz);
    odd[9] <= r_qy - r_qz + 8 * (r_my + r_mz);
    r_qx_q <= r_qx;
    r_qy_q <= r_qy;
    r_qz_q <= r_qz;
    r_pxy_q <= r_pxy;
    r_pyz_q <= r_pyz;
    r_pxz_q <= r_pxz;
  end

  // stage 10: the change of every direction
  always_ff @(posedge clk) begin
    a0 <= rest;
    a1 <= axis_base + (x_part <<< 6) - (r_qx_q <<< 7);
    a2 <= axis_base + (x_part <<< 6) + (r_qx_q <<< 7);
    a3 <= axis_base + (y_part <<< 5) - (r_qy_q <<< 7);
    a4 <= axis_base + (y_part <<< 5) + (r_qy_q <<< 7);
    a5 <= axis_base + (z_part <<< 5) - (r_qz_q <<< 7);
    a6 <= axis_base + (z_part <<< 5) + (r_qz_q <<< 7);
    a7 <= diagonal_base + (ww <<< 3) + (r_pxy_q <<< 6) + (odd[4] <<< 2);
    a8 <= diagonal_base + (ww <<< 3) + (r_pxy_q <<< 6) - (odd[4] <<< 2);
    a9 <= diagonal_base + (ww <<< 3) - (r_pxy_q <<< 6) + (odd[5] <<< 2);
    a10 <= diagonal_base + (ww <<< 3) - (r_pxy_q <<< 6) - (odd[5] <<< 2);
    a11 <= diagonal_base - (ww <<< 3) + (r_pxz_q <<< 6) + (odd[6] <<< 2);
    a12 <= diagonal_base - (ww <<< 3) + (r_pxz_q <<< 6) - (odd[6] <<< 2);
    a13 <= diagonal_base - (ww <<< 3) - (r_pxz_q <<< 6) + (odd[7] <<< 2);
    a14 <= diagonal_base - (ww <<< 3) - (r_pxz_q <<< 6) - (odd[7] <<< 2);
    a15 <= face_base + (r_pyz_q <<< 6) + (odd[8] <<< 2);
    a16 <= face_base + (r_pyz_q <<< 6) - (odd[8] <<< 2);
    a17 <= face_base - (r_pyz_q <<< 6) + (odd[9] <<< 2);
    a18 <= face_base - (r_pyz_q <<< 6) - (odd[9] <<< 2);
  end

endmodule
