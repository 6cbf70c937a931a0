// Output shift and pass peak

module cgh_out_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_start,
  input  logic               in_conj,
  input  logic [3:0]         in_shift,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               done,
  output logic [4:0]         peak,
  output logic [11:0]        sat
);

  localparam int LATENCY = 4;
  localparam int PASS_SAMPLES = 2048;

  localparam logic signed [22:0] FFT_MIN = {1'b1, 22'd0};

  // count leading zeros of the peak
  function automatic logic [4:0] leading_zeros(input logic [21:0] value);
    logic [4:0] count;
    count = 5'd22;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(21 - bit_index);
      end
    end
    return count;
  endfunction

  // saturate a shifted value to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -24'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic overflows16(input logic [8:0] high_bits);
    return (high_bits != {9{high_bits[0]}});
  endfunction

  // valid of each stage
  logic [LATENCY-1:0] valid;
  logic               stage1_valid;
  logic               stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign stage1_valid = valid[0];
  assign stage2_valid = valid[1];
  assign out_valid = valid[3];

  // settings of the running pass, taken with the start sample
  logic       conj_held;
  logic [3:0] shift_held;
  logic       conj_now;
  logic [3:0] shift_now;

  assign conj_now = in_start ? in_conj : conj_held;
  assign shift_now = in_start ? in_shift : shift_held;

  always_ff @(posedge clk) begin
    if (in_valid && in_start) begin
      conj_held <= in_conj;
      shift_held <= in_shift;
    end
  end

  // conjugate with saturation of the most negative value
  logic signed [22:0] q_negated;

  assign q_negated = (in_q == FFT_MIN) ? ~in_q : -in_q;

  logic               stage1_start;
  logic [3:0]         stage1_shift;
  logic signed [22:0] stage1_i;
  logic signed [22:0] stage1_q;

  always_ff @(posedge clk) begin
    stage1_start <= in_start;
    stage1_shift <= shift_now;
    stage1_i <= in_i;
    stage1_q <= conj_now ? q_negated : in_q;
  end

  // count samples of the pass
  logic        active;
  logic [10:0] sample_count;
  logic [10:0] sample_index;
  logic        stage1_last;

  assign sample_index = stage1_start ? 11'd0 : sample_count;
  assign stage1_last = (stage1_start || active) && (sample_index == 11'(PASS_SAMPLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sample_count <= 11'd0;
    end else if (stage1_valid) begin
      active <= (stage1_start || active) && !stage1_last;
      sample_count <= sample_index + 11'd1;
    end
  end

  // add the rounding constant
  logic signed [23:0] round_constant;

  always_comb begin
    round_constant = 24'sd0;
    if (stage1_shift != 4'd0) begin
      round_constant[5'(stage1_shift) - 5'd1] = 1'b1;
    end
  end

  logic               stage2_start;
  logic               stage2_last;
  logic [3:0]         stage2_shift;
  logic signed [23:0] stage2_i;
  logic signed [23:0] stage2_q;

  always_ff @(posedge clk) begin
    stage2_start <= stage1_start;
    stage2_last <= stage1_last;
    stage2_shift <= stage1_shift;
    stage2_i <= 24'(stage1_i) + round_constant;
    stage2_q <= 24'(stage1_q) + round_constant;
  end

  // gather magnitude bits of the pass
  logic [21:0] magnitude;
  logic [21:0] peak_bits;
  logic [21:0] peak_final;

  assign magnitude = (stage1_i[21:0] ^ {22{stage1_i[22]}}) | (stage1_q[21:0] ^ {22{stage1_q[22]}});

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      peak_bits <= (stage1_start ? 22'd0 : peak_bits) | magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && stage2_last) begin
      peak_final <= peak_bits;
    end
  end

  // shift right
  logic               stage3_start;
  logic               stage3_last;
  logic signed [23:0] stage3_i;
  logic signed [23:0] stage3_q;

  always_ff @(posedge clk) begin
    stage3_start <= stage2_start;
    stage3_last <= stage2_last;
    stage3_i <= stage2_i >>> stage2_shift;
    stage3_q <= stage2_q >>> stage2_shift;
  end

  // saturate to 16 bits
  logic stage4_start;
  logic stage4_last;
  logic stage4_saturated;

  always_ff @(posedge clk) begin
    stage4_start <= stage3_start;
    stage4_last <= stage3_last;
    stage4_saturated <= overflows16(stage3_i[23:15]) || overflows16(stage3_q[23:15]);
    out_i <= saturate16(stage3_i);
    out_q <= saturate16(stage3_q);
  end

  // count saturated samples and report the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      sat <= 12'd0;
      peak <= 5'd0;
    end else begin
      done <= out_valid && stage4_last;
      if (out_valid) begin
        sat <= (stage4_start ? 12'd0 : sat) + 12'(stage4_saturated);
      end
      if (out_valid && stage4_last) begin
        peak <= leading_zeros(peak_final);
      end
    end
  end

endmodule
