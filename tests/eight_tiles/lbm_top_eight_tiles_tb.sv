`timescale 1ns/1ps

// the top testbench, unchanged, on the RTL with eight tiles
module lbm_top_eight_tiles_tb;

  lbm_top_tb bench ();

  defparam bench.dut.N_TILES = 8;

endmodule
