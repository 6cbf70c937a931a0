// Pipeline of data registers

module cgh_pipe #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [DEPTH];

  // shift one stage a cycle
  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[DEPTH-1];

endmodule
