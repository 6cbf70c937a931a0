// Delay-feedback butterfly

module cgh_fft_butterfly (
  input  logic               clk,
  input  logic               second,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  input  logic signed [22:0] feedback_i,
  input  logic signed [22:0] feedback_q,
  output logic signed [22:0] delay_i,
  output logic signed [22:0] delay_q,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [23:0] difference_i;
  logic signed [23:0] difference_q;

  function automatic logic signed [22:0] saturate(input logic signed [23:0] value);
    if (value[23] != value[22]) begin
      return value[23] ? -23'sh400000 : 23'sh3fffff;
    end
    return value[22:0];
  endfunction

  // add in the second half of the block, else pass the delayed difference out and the sample in
  always_ff @(posedge clk) begin
    if (second) begin
      sum_i <= 24'(feedback_i) + 24'(in_i);
      sum_q <= 24'(feedback_q) + 24'(in_q);
      difference_i <= 24'(feedback_i) - 24'(in_i);
      difference_q <= 24'(feedback_q) - 24'(in_q);
    end else begin
      sum_i <= 24'(feedback_i);
      sum_q <= 24'(feedback_q);
      difference_i <= 24'(in_i);
      difference_q <= 24'(in_q);
    end
  end

  // saturate to 23 bits
  always_ff @(posedge clk) begin
    out_i <= saturate(sum_i);
    out_q <= saturate(sum_q);
    delay_i <= saturate(difference_i);
    delay_q <= saturate(difference_q);
  end

endmodule
