// Sum of two Booth products, rounded and saturated

module cgh_fft_multiply_add (
  input  logic               clk,
  input  logic signed [22:0] sample_a,
  input  logic [7:0]         one_a,
  input  logic [7:0]         two_a,
  input  logic [7:0]         negative_a,
  input  logic signed [22:0] sample_b,
  input  logic [7:0]         one_b,
  input  logic [7:0]         two_b,
  input  logic [7:0]         negative_b,
  output logic signed [22:0] result
);

  localparam int WIDTH = 39;

  // The 16 partial products carry their sign bit inverted, which adds 2^23 to each.
  // This offset takes those weights back out, so no row needs sign extension.
  localparam longint SIGN_WEIGHTS = 2 * 21845 * (longint'(1) << 23);
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-SIGN_WEIGHTS);

  localparam logic signed [22:0] MAXIMUM = 23'sh3fffff;
  localparam logic signed [22:0] MINIMUM = -23'sh400000;

  function automatic logic [23:0] booth_row(
    input logic signed [22:0] sample,
    input logic one,
    input logic two,
    input logic negative
  );
    logic [23:0] selected;
    logic [23:0] row;
    selected = ({24{one}} & {sample[22], sample}) | ({24{two}} & {sample, 1'b0});
    row = selected ^ {24{negative}};
    return {~row[23], row[22:0]};
  endfunction

  logic [16:0][WIDTH-1:0] rows;
  logic [11:0][WIDTH-1:0] level1;
  logic [7:0][WIDTH-1:0]  level2;
  logic [5:0][WIDTH-1:0]  level3;
  logic [5:0][WIDTH-1:0]  stage1;
  logic [3:0][WIDTH-1:0]  level4;
  logic [2:0][WIDTH-1:0]  level5;
  logic [1:0][WIDTH-1:0]  level6;
  logic [1:0][WIDTH-1:0]  stage2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]       total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0]     rounded;

  // form partial products, negation bits in the next row
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[j] = WIDTH'(booth_row(sample_a, one_a[j], two_a[j], negative_a[j])) << (2 * j);
      rows[8+j] = WIDTH'(booth_row(sample_b, one_b[j], two_b[j], negative_b[j])) << (2 * j);
      if (j > 0) begin
        rows[j] = rows[j] | (WIDTH'(negative_a[j-1]) << (2 * j - 2));
        rows[8+j] = rows[8+j] | (WIDTH'(negative_b[j-1]) << (2 * j - 2));
      end
    end

    // add rounding 2^14 and the last negation bits at bit 14
    rows[16] = SIGN_OFFSET;
    rows[16][14] = ~(negative_a[7] ^ negative_b[7]);
    rows[16][15] = negative_a[7] | negative_b[7];
  end

  // compress 17 rows to 6
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(17)) u_level1 (.rows(rows), .reduced(level1));
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(12)) u_level2 (.rows(level1), .reduced(level2));
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(8)) u_level3 (.rows(level2), .reduced(level3));

  always_ff @(posedge clk) begin
    stage1 <= level3;
  end

  // compress 6 rows to 2
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(6)) u_level4 (.rows(stage1), .reduced(level4));
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(4)) u_level5 (.rows(level4), .reduced(level5));
  cgh_fft_carry_save #(.WIDTH(WIDTH), .INPUTS(3)) u_level6 (.rows(level5), .reduced(level6));

  always_ff @(posedge clk) begin
    stage2 <= level6;
  end

  // add the last two rows, the low 15 bits only carrying into the rounded part
  assign total = stage2[0] + stage2[1];

  always_ff @(posedge clk) begin
    rounded <= total[WIDTH-1:15];
  end

  // saturate to 23 bits
  always_ff @(posedge clk) begin
    if (rounded[23] != rounded[22]) begin
      result <= rounded[23] ? MINIMUM : MAXIMUM;
    end else begin
      result <= rounded[22:0];
    end
  end

endmodule
