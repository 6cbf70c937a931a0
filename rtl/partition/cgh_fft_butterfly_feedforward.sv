// Butterfly on adjacent samples

module cgh_fft_butterfly_feedforward (
  input  logic               clk,
  input  logic               odd,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  logic signed [22:0] previous_i;
  logic signed [22:0] previous_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [23:0] difference_i;
  logic signed [23:0] difference_q;
  logic               pair;
  logic signed [22:0] held_i;
  logic signed [22:0] held_q;

  function automatic logic signed [22:0] saturate(input logic signed [23:0] value);
    if (value[23] != value[22]) begin
      return value[23] ? -23'sh400000 : 23'sh3fffff;
    end
    return value[22:0];
  endfunction

  // add each sample to the one before it
  always_ff @(posedge clk) begin
    previous_i <= in_i;
    previous_q <= in_q;
    sum_i <= 24'(previous_i) + 24'(in_i);
    sum_q <= 24'(previous_q) + 24'(in_q);
    difference_i <= 24'(previous_i) - 24'(in_i);
    difference_q <= 24'(previous_q) - 24'(in_q);
    pair <= odd;
  end

  // send the sum of an odd sample's pair, then its difference
  always_ff @(posedge clk) begin
    held_i <= saturate(difference_i);
    held_q <= saturate(difference_q);
    out_i <= pair ? saturate(sum_i) : held_i;
    out_q <= pair ? saturate(sum_q) : held_q;
  end

endmodule
