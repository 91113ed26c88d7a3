module lbm_tile_delay #(
  parameter int WIDTH = 304,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] stage [DEPTH]
);

  always_ff @(posedge clk) begin
    stage[0] <= in;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

endmodule
