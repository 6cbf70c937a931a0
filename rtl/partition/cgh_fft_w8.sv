// W8 constant multiplier

module cgh_fft_w8 (
  input  logic               clk,
  input  logic [1:0]         power,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  logic signed [23:0] wide_i;
  logic signed [23:0] wide_q;
  logic signed [23:0] real_x;
  logic signed [23:0] real_y;
  logic signed [23:0] imaginary_x;
  logic signed [23:0] imaginary_y;

  assign wide_i = 24'(in_i);
  assign wide_q = 24'(in_q);

  // choose operands: I, I+Q, Q, Q-I for the real part
  always_comb begin
    real_x = power[1] ? wide_q : wide_i;
    case (power)
      2'd1: real_y = wide_q;
      2'd3: real_y = ~wide_i;
      default: real_y = '0;
    endcase
  end

  // Q, Q-I, -I, -(I+Q)-1 for the imaginary part
  always_comb begin
    case (power)
      2'd2: imaginary_x = '0;
      2'd3: imaginary_x = ~wide_q;
      default: imaginary_x = wide_q;
    endcase
    imaginary_y = (power == 2'd0) ? '0 : ~wide_i;
  end

  cgh_fft_w8_channel u_real (
    .clk(clk),
    .addend_x(real_x),
    .addend_y(real_y),
    .carry(power == 2'd3),
    .odd(power[0]),
    .negated(1'b0),
    .symmetric(1'b0),
    .result(out_i)
  );

  cgh_fft_w8_channel u_imaginary (
    .clk(clk),
    .addend_x(imaginary_x),
    .addend_y(imaginary_y),
    .carry(power != 2'd0),
    .odd(power[0]),
    .negated(power == 2'd3),
    .symmetric(power[1]),
    .result(out_q)
  );

endmodule
