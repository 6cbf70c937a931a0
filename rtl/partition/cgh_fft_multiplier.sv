// Complex twiddle multiplier

module cgh_fft_multiplier (
  input  logic               clk,
  input  logic signed [15:0] twiddle_r,
  input  logic signed [15:0] twiddle_i,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  logic [7:0] one_r;
  logic [7:0] two_r;
  logic [7:0] negative_r;
  logic [7:0] one_i;
  logic [7:0] two_i;
  logic [7:0] negative_i;

  logic [16:0] bits_r;
  logic [16:0] bits_i;

  // Booth-encode the twiddle a cycle ahead of its sample
  assign bits_r = {twiddle_r, 1'b0};
  assign bits_i = {twiddle_i, 1'b0};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      one_r[j] <= bits_r[2*j+1] ^ bits_r[2*j];
      two_r[j] <= (bits_r[2*j+2] & ~bits_r[2*j+1] & ~bits_r[2*j]) | (~bits_r[2*j+2] & bits_r[2*j+1] & bits_r[2*j]);
      negative_r[j] <= bits_r[2*j+2];
      one_i[j] <= bits_i[2*j+1] ^ bits_i[2*j];
      two_i[j] <= (bits_i[2*j+2] & ~bits_i[2*j+1] & ~bits_i[2*j]) | (~bits_i[2*j+2] & bits_i[2*j+1] & bits_i[2*j]);
      negative_i[j] <= bits_i[2*j+2];
    end
  end

  // real part I*wr - Q*wi, the sign of wi flipped in its digits
  cgh_fft_multiply_add u_real (
    .clk(clk),
    .sample_a(in_i),
    .one_a(one_r),
    .two_a(two_r),
    .negative_a(negative_r),
    .sample_b(in_q),
    .one_b(one_i),
    .two_b(two_i),
    .negative_b(~negative_i),
    .result(out_i)
  );

  // imaginary part I*wi + Q*wr
  cgh_fft_multiply_add u_imaginary (
    .clk(clk),
    .sample_a(in_i),
    .one_a(one_i),
    .two_a(two_i),
    .negative_a(negative_i),
    .sample_b(in_q),
    .one_b(one_r),
    .two_b(two_r),
    .negative_b(negative_r),
    .result(out_q)
  );

endmodule
