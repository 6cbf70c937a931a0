// W8 multiplier channel

module cgh_fft_w8_channel (
  input  logic               clk,
  input  logic signed [23:0] addend_x,
  input  logic signed [23:0] addend_y,
  input  logic               carry,
  input  logic               odd,
  input  logic               negated,
  input  logic               symmetric,
  output logic signed [22:0] result
);

  localparam int WIDTH = 39;

  // Each row carries its operand with the sign bit inverted, adding 2^23 per unit of the
  // multiplier, so these constants take 2^23 * 23170 or 2^23 * 2^15 back out and add the rounding.
  localparam longint SIGN_ODD = 23170 * (longint'(1) << 23);
  localparam longint SIGN_EVEN = longint'(1) << 38;
  localparam logic [WIDTH-1:0] CONSTANT_ODD = WIDTH'((longint'(1) << 14) - SIGN_ODD);
  localparam logic [WIDTH-1:0] CONSTANT_NEGATED = WIDTH'(longint'(23170 + 16383) - SIGN_ODD);
  localparam logic [WIDTH-1:0] CONSTANT_EVEN = WIDTH'((longint'(1) << 14) - SIGN_EVEN);

  localparam logic signed [22:0] MAXIMUM = 23'sh3fffff;
  localparam logic signed [22:0] MINIMUM = -23'sh400000;

  logic signed [23:0]     operand;
  logic [WIDTH-1:0]       flipped;
  logic                   odd_1;
  logic                   negated_1;
  logic                   symmetric_1;
  logic                   symmetric_2;
  logic                   symmetric_3;
  logic [6:0][WIDTH-1:0]  rows;
  logic [4:0][WIDTH-1:0]  level1;
  logic [3:0][WIDTH-1:0]  level2;
  logic [2:0][WIDTH-1:0]  level3;
  logic [1:0][WIDTH-1:0]  level4;
  logic [1:0][WIDTH-1:0]  stage2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]       total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0]     rounded;

  // add the operand exactly
  always_ff @(posedge clk) begin
    operand <= addend_x + addend_y + 24'(carry);
    odd_1 <= odd;
    negated_1 <= negated;
    symmetric_1 <= symmetric;
  end

  // form rows of 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1, or of 2^15
  assign flipped = WIDTH'({~operand[23], operand[22:0]});

  always_comb begin
    rows[0] = odd_1 ? flipped << 1 : '0;
    rows[1] = odd_1 ? flipped << 7 : '0;
    rows[2] = odd_1 ? flipped << 9 : '0;
    rows[3] = odd_1 ? flipped << 11 : '0;
    rows[4] = odd_1 ? flipped << 12 : '0;
    rows[5] = odd_1 ? flipped << 14 : flipped << 15;
    if (!odd_1) begin
      rows[6] = CONSTANT_EVEN;
    end else if (negated_1) begin
      rows[6] = CONSTANT_NEGATED;
    end else begin
      rows[6] = CONSTANT_ODD;
    end
  end

  // compress 7 rows to 2
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(7)) u_level1 (.rows(rows), .reduced(level1));
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(5)) u_level2 (.rows(level1), .reduced(level2));
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(4)) u_level3 (.rows(level2), .reduced(level3));
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(3)) u_level4 (.rows(level3), .reduced(level4));

  always_ff @(posedge clk) begin
    stage2 <= level4;
    symmetric_2 <= symmetric_1;
  end

  // add the last two rows, the low 15 bits only carrying into the rounded part
  assign total = stage2[0] + stage2[1];

  always_ff @(posedge clk) begin
    rounded <= total[WIDTH-1:15];
    symmetric_3 <= symmetric_2;
  end

  // saturate, to -(2^22 - 1) when negated
  always_ff @(posedge clk) begin
    if (rounded[23] != rounded[22]) begin
      result <= rounded[23] ? (symmetric_3 ? MINIMUM + 23'sd1 : MINIMUM) : MAXIMUM;
    end else if (symmetric_3 && rounded[22:0] == MINIMUM) begin
      result <= MINIMUM + 23'sd1;
    end else begin
      result <= rounded[22:0];
    end
  end

endmodule
