module lbm_tile_update (
  input  logic               clk,
  input  logic [303:0]       f,
  input  logic signed [35:0] a0,
  input  logic signed [35:0] a1,
  input  logic signed [35:0] a2,
  input  logic signed [35:0] a3,
  input  logic signed [35:0] a4,
  input  logic signed [35:0] a5,
  input  logic signed [35:0] a6,
  input  logic signed [32:0] a7,
  input  logic signed [32:0] a8,
  input  logic signed [32:0] a9,
  input  logic signed [32:0] a10,
  input  logic signed [32:0] a11,
  input  logic signed [32:0] a12,
  input  logic signed [32:0] a13,
  input  logic signed [32:0] a14,
  input  logic signed [32:0] a15,
  input  logic signed [32:0] a16,
  input  logic signed [32:0] a17,
  input  logic signed [32:0] a18,
  output logic [303:0]       f_out
);

  logic signed [36:0] change [19];
  logic signed [15:0] site [19];
  logic               round_up [19];
  logic signed [11:0] residual [19];
  logic signed [15:0] correction_sum [4];
  logic [15:0]        result [19];
  logic signed [25:0] rest_high;
  logic signed [4:0]  rest_correction;
  logic signed [15:0] rest_site;
  logic signed [24:0] high [3];
  logic signed [3:0]  correction [3];
  logic signed [15:0] site_q [3];

  function automatic logic [15:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'h7fff;
    end
    if (value < -26'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // every change at 25 fraction bits
  assign change[0] = {a0, 1'b0};
  assign change[1] = a1;
  assign change[2] = a2;
  assign change[3] = a3;
  assign change[4] = a4;
  assign change[5] = a5;
  assign change[6] = a6;
  assign change[7] = $signed({a7, 3'b000});
  assign change[8] = $signed({a8, 3'b000});
  assign change[9] = $signed({a9, 3'b000});
  assign change[10] = $signed({a10, 3'b000});
  assign change[11] = $signed({a11, 3'b000});
  assign change[12] = $signed({a12, 3'b000});
  assign change[13] = $signed({a13, 3'b000});
  assign change[14] = $signed({a14, 3'b000});
  assign change[15] = $signed({a15, 3'b000});
  assign change[16] = $signed({a16, 3'b000});
  assign change[17] = $signed({a17, 3'b000});
  assign change[18] = $signed({a18, 3'b000});

  always_comb begin
    for (int i = 0; i < 19; i++) begin
      site[i] = $signed(f[16*i +: 16]);
    end
  end

  // round to nearest even, and the residual change - 2^11 D
  always_comb begin
    for (int i = 0; i < 19; i++) begin
      round_up[i] = change[i][10] & ((|change[i][9:0]) | change[i][11]);
      residual[i] = {round_up[i], change[i][10:0]};
    end
  end

  // stage 11: rounded directions
  always_ff @(posedge clk) begin
    for (int i = 2; i < 19; i++) begin
      if (i != 3 && i != 5) begin
        result[i] <= saturate(site[i] - $signed(change[i][36:11]) - $signed({1'b0, round_up[i]}));
      end
    end
  end

  // Directions 0, 1, 3 and 5 are derived from the rounded ones. The changes
  // conserve mass and momentum exactly, so 2^11 D of a derived direction is its
  // own change less the same combination of residuals. Only the low bits of
  // that sum are added here, and they always come to a multiple of 2^11.
  assign correction_sum[0] = $signed({1'b0, change[0][10:0]}) + 2 * residual[2] + 2 * residual[4] + 2 * residual[6] - residual[7] + 3 * residual[8] + residual[9] + residual[10] - residual[11] + 3 * residual[12] + residual[13] + residual[14] - residual[15] + 3 * residual[16] + residual[17] + residual[18];
  assign correction_sum[1] = $signed({1'b0, change[1][10:0]}) - residual[2] + residual[7] - residual[8] + residual[9] - residual[10] + residual[11] - residual[12] + residual[13] - residual[14];
  assign correction_sum[2] = $signed({1'b0, change[3][10:0]}) - residual[4] + residual[7] - residual[8] - residual[9] + residual[10] + residual[15] - residual[16] + residual[17] - residual[18];
  assign correction_sum[3] = $signed({1'b0, change[5][10:0]}) - residual[6] + residual[11] - residual[12] - residual[13] + residual[14] + residual[15] - residual[16] - residual[17] + residual[18];

  always_ff @(posedge clk) begin
    rest_high <= $signed(change[0][36:11]);
    rest_correction <= $signed(correction_sum[0][15:11]);
    rest_site <= site[0];
    for (int n = 0; n < 3; n++) begin
      high[n] <= $signed(change[2*n+1][35:11]);
      correction[n] <= $signed(correction_sum[n+1][14:11]);
      site_q[n] <= site[2*n+1];
    end
  end

  // stage 12: derived directions, output register
  always_ff @(posedge clk) begin
    f_out[15:0] <= saturate(rest_site - rest_high - rest_correction);
    f_out[31:16] <= saturate(site_q[0] - high[0] - correction[0]);
    f_out[47:32] <= result[2];
    f_out[63:48] <= saturate(site_q[1] - high[1] - correction[1]);
    f_out[79:64] <= result[4];
    f_out[95:80] <= saturate(site_q[2] - high[2] - correction[2]);
    for (int i = 6; i < 19; i++) begin
      f_out[16*i +: 16] <= result[i];
    end
  end

endmodule
