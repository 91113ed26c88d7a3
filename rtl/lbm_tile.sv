module lbm_tile (
  input  logic         clk,
  input  logic         clk_en,
  input  logic         rst_n,
  input  logic [239:0] coef,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out,
  input  logic [303:0] f_in,
  input  logic         f_in_valid,
  output logic [303:0] f_out,
  output logic         f_out_valid
);

  localparam int LATENCY = 12;

  logic             tile_clk;
  logic [303:0]     f;
  logic [239:0]     coef_q;
  logic [LATENCY:0] valid;
  logic [303:0]     f_stage [LATENCY-2];

  logic signed [19:0] jx;
  logic signed [19:0] jy;
  logic signed [19:0] jz;
  logic [9:0][2:0]    jx_digits;
  logic [9:0][2:0]    jy_digits;
  logic [9:0][2:0]    jz_digits;
  logic signed [19:0] e_part;
  logic signed [17:0] pxy;
  logic signed [17:0] pyz;
  logic signed [17:0] pxz;
  logic signed [23:0] eps_part;
  logic signed [20:0] pxx3;
  logic signed [20:0] pixx3;
  logic signed [19:0] pww;
  logic signed [19:0] piww;
  logic signed [21:0] d_qx;
  logic signed [21:0] d_qy;
  logic signed [21:0] d_qz;
  logic signed [18:0] d_mx;
  logic signed [18:0] d_my;
  logic signed [18:0] d_mz;

  logic signed [29:0] d_e;
  logic signed [28:0] d_eps;
  logic signed [24:0] d_pxx3;
  logic signed [24:0] d_pixx3;
  logic signed [23:0] d_pww;
  logic signed [23:0] d_piww;
  logic signed [23:0] d_pxy;
  logic signed [23:0] d_pyz;
  logic signed [23:0] d_pxz;

  logic signed [30:0] r_e;
  logic signed [29:0] r_eps;
  logic signed [22:0] r_qx;
  logic signed [22:0] r_qy;
  logic signed [22:0] r_qz;
  logic signed [25:0] r_pxx3;
  logic signed [25:0] r_pixx3;
  logic signed [24:0] r_pww;
  logic signed [24:0] r_piww;
  logic signed [24:0] r_pxy;
  logic signed [24:0] r_pyz;
  logic signed [24:0] r_pxz;
  logic signed [19:0] r_mx;
  logic signed [19:0] r_my;
  logic signed [19:0] r_mz;

  logic signed [35:0] a0;
  logic signed [35:0] a1;
  logic signed [35:0] a2;
  logic signed [35:0] a3;
  logic signed [35:0] a4;
  logic signed [35:0] a5;
  logic signed [35:0] a6;
  logic signed [32:0] a7;
  logic signed [32:0] a8;
  logic signed [32:0] a9;
  logic signed [32:0] a10;
  logic signed [32:0] a11;
  logic signed [32:0] a12;
  logic signed [32:0] a13;
  logic signed [32:0] a14;
  logic signed [32:0] a15;
  logic signed [32:0] a16;
  logic signed [32:0] a17;
  logic signed [32:0] a18;

  // the reset opens the gate so that it reaches the valid bits
  lbm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  assign scan_out = '0;

  // input registers
  always_ff @(posedge tile_clk) begin
    f <= f_in;
    coef_q <= coef;
  end

  // valid pipeline
  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:0], f_in_valid};
    end
  end

  assign f_out_valid = valid[LATENCY];

  // f_stage[n] holds the site that entered n + 1 cycles before
  lbm_tile_delay #(.WIDTH(304), .DEPTH(LATENCY - 2)) u_delay (
    .clk   (tile_clk),
    .in    (f),
    .stage (f_stage)
  );

  lbm_tile_moments u_moments (
    .clk       (tile_clk),
    .f         (f),
    .f_2       (f_stage[1]),
    .f_4       (f_stage[3]),
    .rest_3    (f_stage[2][15:0]),
    .rest_4    (f_stage[3][15:0]),
    .jx        (jx),
    .jy        (jy),
    .jz        (jz),
    .jx_digits (jx_digits),
    .jy_digits (jy_digits),
    .jz_digits (jz_digits),
    .e_part    (e_part),
    .pxy       (pxy),
    .pyz       (pyz),
    .pxz       (pxz),
    .eps_part  (eps_part),
    .pxx3      (pxx3),
    .pixx3     (pixx3),
    .pww       (pww),
    .piww      (piww),
    .d_qx      (d_qx),
    .d_qy      (d_qy),
    .d_qz      (d_qz),
    .d_mx      (d_mx),
    .d_my      (d_my),
    .d_mz      (d_mz)
  );

  lbm_tile_equilibrium u_equilibrium (
    .clk       (tile_clk),
    .jx        (jx),
    .jy        (jy),
    .jz        (jz),
    .jx_digits (jx_digits),
    .jy_digits (jy_digits),
    .jz_digits (jz_digits),
    .e_part    (e_part),
    .pxy       (pxy),
    .pyz       (pyz),
    .pxz       (pxz),
    .eps_part  (eps_part),
    .pxx3      (pxx3),
    .pixx3     (pixx3),
    .pww       (pww),
    .piww      (piww),
    .d_e       (d_e),
    .d_eps     (d_eps),
    .d_pxx3    (d_pxx3),
    .d_pixx3   (d_pixx3),
    .d_pww     (d_pww),
    .d_piww    (d_piww),
    .d_pxy     (d_pxy),
    .d_pyz     (d_pyz),
    .d_pxz     (d_pxz)
  );

  lbm_tile_relaxation u_relaxation (
    .clk     (tile_clk),
    .coef    (coef_q),
    .d_e     (d_e),
    .d_eps   (d_eps),
    .d_qx    (d_qx),
    .d_qy    (d_qy),
    .d_qz    (d_qz),
    .d_pxx3  (d_pxx3),
    .d_pixx3 (d_pixx3),
    .d_pww   (d_pww),
    .d_piww  (d_piww),
    .d_pxy   (d_pxy),
    .d_pyz   (d_pyz),
    .d_pxz   (d_pxz),
    .d_mx    (d_mx),
    .d_my    (d_my),
    .d_mz    (d_mz),
    .r_e     (r_e),
    .r_eps   (r_eps),
    .r_qx    (r_qx),
    .r_qy    (r_qy),
    .r_qz    (r_qz),
    .r_pxx3  (r_pxx3),
    .r_pixx3 (r_pixx3),
    .r_pww   (r_pww),
    .r_piww  (r_piww),
    .r_pxy   (r_pxy),
    .r_pyz   (r_pyz),
    .r_pxz   (r_pxz),
    .r_mx    (r_mx),
    .r_my    (r_my),
    .r_mz    (r_mz)
  );

  lbm_tile_inverse u_inverse (
    .clk     (tile_clk),
    .r_e     (r_e),
    .r_eps   (r_eps),
    .r_qx    (r_qx),
    .r_qy    (r_qy),
    .r_qz    (r_qz),
    .r_pxx3  (r_pxx3),
    .r_pixx3 (r_pixx3),
    .r_pww   (r_pww),
    .r_piww  (r_piww),
    .r_pxy   (r_pxy),
    .r_pyz   (r_pyz),
    .r_pxz   (r_pxz),
    .r_mx    (r_mx),
    .r_my    (r_my),
    .r_mz    (r_mz),
    .a0      (a0),
    .a1      (a1),
    .a2      (a2),
    .a3      (a3),
    .a4      (a4),
    .a5      (a5),
    .a6      (a6),
    .a7      (a7),
    .a8      (a8),
    .a9      (a9),
    .a10     (a10),
    .a11     (a11),
    .a12     (a12),
    .a13     (a13),
    .a14     (a14),
    .a15     (a15),
    .a16     (a16),
    .a17     (a17),
    .a18     (a18)
  );

  lbm_tile_update u_update (
    .clk   (tile_clk),
    .f     (f_stage[LATENCY-3]),
    .a0    (a0),
    .a1    (a1),
    .a2    (a2),
    .a3    (a3),
    .a4    (a4),
    .a5    (a5),
    .a6    (a6),
    .a7    (a7),
    .a8    (a8),
    .a9    (a9),
    .a10   (a10),
    .a11   (a11),
    .a12   (a12),
    .a13   (a13),
    .a14   (a14),
    .a15   (a15),
    .a16   (a16),
    .a17   (a17),
    .a18   (a18),
    .f_out (f_out)
  );

endmodule
