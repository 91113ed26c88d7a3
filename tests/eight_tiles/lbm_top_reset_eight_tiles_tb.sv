`timescale 1ns/1ps

module lbm_top_reset_eight_tiles_tb;

  lbm_top_reset_tb bench ();

  defparam bench.dut.N_TILES = 8;

endmodule
