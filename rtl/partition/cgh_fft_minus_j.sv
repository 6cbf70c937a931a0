// Multiplication by -j

module cgh_fft_minus_j (
  input  logic               clk,
  input  logic               rotate,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  localparam logic signed [22:0] MINIMUM = -23'sh400000;

  logic signed [22:0] negated;

  // negate I, saturating -2^22 to 2^22 - 1
  assign negated = (in_i == MINIMUM) ? ~in_i : -in_i;

  // (I, Q) to (Q, -I)
  always_ff @(posedge clk) begin
    out_i <= rotate ? in_q : in_i;
    out_q <= rotate ? negated : in_q;
  end

endmodule
