`timescale 1ns/1ps

module booth_equivalence_tb;

  localparam int Values = 1 << 20;

  logic clk = 1'b0;
  logic signed [19:0] jx;
  logic signed [19:0] jz;
  logic [9:0][2:0] digits_real;
  logic [9:0][2:0] digits_mutant;
  logic signed [23:0] zz_real;
  logic signed [23:0] zz_mutant;
  logic signed [23:0] xz_real;
  logic signed [23:0] xz_mutant;

  lbm_tile_booth #(.WIDTH(20)) u_real (.value(jz), .digits(digits_real));
  lbm_tile_booth_mutant #(.WIDTH(20)) u_mutant (.value(jz), .digits(digits_mutant));

  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_zz_real (.clk(clk), .a(jz), .digits(digits_real), .product(zz_real));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_zz_mutant (.clk(clk), .a(jz), .digits(digits_mutant), .product(zz_mutant));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_xz_real (.clk(clk), .a(jx), .digits(digits_real), .product(xz_real));
  lbm_tile_product #(.A_WIDTH(20), .DIGITS(10), .SHIFT(14), .OUT_WIDTH(24)) u_xz_mutant (.clk(clk), .a(jx), .digits(digits_mutant), .product(xz_mutant));

  function automatic longint rne14(longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 14;
    remainder = value - (quotient <<< 14);
    if (remainder > 8192 || (remainder == 8192 && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  longint expect_zz [$];
  longint expect_xz [$];
  longint cases = 0;
  longint digit_changes = 0;
  longint differences = 0;
  longint model_errors = 0;

  // jx: pass 0 the most negative, 1 the most positive, 2 and 3 random
  function automatic logic signed [19:0] pick_jx(int pass);
    case (pass)
      0: return 20'sh80000;
      1: return 20'sh7ffff;
      default: return 20'($urandom);
    endcase
  endfunction

  always #1 clk = ~clk;

  initial begin
    void'($urandom(7));
    for (int pass = 0; pass < 4; pass++) begin
      for (int value = 0; value <= Values; value++) begin
        if (value < Values) begin
          jz = 20'(value);
          jx = pick_jx(pass);
          #0.5;
          if (digits_real !== digits_mutant)
            digit_changes++;
          expect_zz.push_back(rne14(longint'(jz) * longint'(jz)));
          expect_xz.push_back(rne14(longint'(jx) * longint'(jz)));
        end
        @(posedge clk);
        @(negedge clk);
        // sum and carry register, then the product register
        if (value >= 1 && value <= Values) begin
          longint zz;
          longint xz;
          zz = expect_zz.pop_front();
          xz = expect_xz.pop_front();
          cases++;
          if (zz_real !== zz_mutant || xz_real !== xz_mutant) begin
            differences++;
            if (differences < 10)
              $display("difference at case %0d: zz %0d %0d, xz %0d %0d", cases, zz_real, zz_mutant, xz_real, xz_mutant);
          end
          if (zz_real !== 24'(zz) || xz_real !== 24'(xz))
            model_errors++;
        end
      end
    end
    // the product wraps at 24 bits beyond the momentum range of 327675
    $display("booth equivalence: %0d cases, digits differ in %0d, products differ in %0d, %0d against RNE(a b, 14) mod 2^24",
      cases, digit_changes, differences, model_errors);
    if (differences == 0 && model_errors == 0 && cases == 4 * Values)
      $display("mutant-tests: booth_equivalence pass");
    else
      $error("mutant-tests: booth_equivalence fail");
    $finish;
  end

endmodule
