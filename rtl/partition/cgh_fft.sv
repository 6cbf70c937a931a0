// 128-point FFT

module cgh_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_start,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  output logic               out_valid,
  output logic               out_start,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q,
  input  logic               bist_active,
  input  logic               bist_valid,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic [7:0]         bist_addr,
  input  logic               bist_invert,
  input  logic               bist_checker,
  input  logic               bist_clear,
  input  logic               bist_inject64,
  input  logic               bist_inject32,
  output logic [1:0]         bist_fail
);

  // Offsets are cycles from the input register to the point where a sample of the line
  // sits, so a point at offset L holds position (position - L) mod 128.
  localparam int BUTTERFLY_LATENCY = 2;
  localparam int W8_LATENCY = 4;
  localparam int MULTIPLIER_LATENCY = 4;
  localparam int FEEDFORWARD_LATENCY = 2;
  localparam int AT_BUTTERFLY64 = 0;
  localparam int AT_ROTATE1 = AT_BUTTERFLY64 + 64 + BUTTERFLY_LATENCY;
  localparam int AT_BUTTERFLY32 = AT_ROTATE1 + 1;
  localparam int AT_W8_1 = AT_BUTTERFLY32 + 32 + BUTTERFLY_LATENCY;
  localparam int AT_BUTTERFLY16 = AT_W8_1 + W8_LATENCY;
  localparam int AT_W128 = AT_BUTTERFLY16 + 16 + BUTTERFLY_LATENCY;
  localparam int AT_BUTTERFLY8 = AT_W128 + MULTIPLIER_LATENCY;
  localparam int AT_ROTATE2 = AT_BUTTERFLY8 + 8 + BUTTERFLY_LATENCY;
  localparam int AT_BUTTERFLY4 = AT_ROTATE2 + 1;
  localparam int AT_W8_2 = AT_BUTTERFLY4 + 4 + BUTTERFLY_LATENCY;
  localparam int AT_BUTTERFLY2 = AT_W8_2 + W8_LATENCY;
  localparam int AT_W16 = AT_BUTTERFLY2 + 2 + BUTTERFLY_LATENCY;
  localparam int AT_BUTTERFLY1 = AT_W16 + MULTIPLIER_LATENCY;
  localparam int AT_OUTPUT = AT_BUTTERFLY1 + 1 + FEEDFORWARD_LATENCY;

  // cycles from a sample at the input ports to its output position at the output ports
  localparam int LATENCY = AT_OUTPUT + 1;

  // A line leaves AT_OUTPUT cycles after it enters, between one and two lines later,
  // so the flags of the two lines last entered are enough.
  localparam int LINES_IN_FLIGHT = 2;
  localparam logic [6:0] OUTPUT_LINE_AHEAD = 7'((LATENCY - 2) % 128);

  // registers in each delay loop around a macro
  localparam int LOOP_REGISTERS = 4;

  function automatic logic [6:0] ahead(input logic [6:0] current, input int offset);
    return current - 7'(offset - 1);
  endfunction

  logic signed [22:0] sample_i;
  logic signed [22:0] sample_q;
  logic               sample_valid;
  logic               sample_start;
  logic [6:0]         position;
  logic [LINES_IN_FLIGHT-1:0] line_valid;
  logic [LINES_IN_FLIGHT-1:0] line_start;

  logic               rotate1;
  logic               second32;
  logic [1:0]         power1;
  logic               second16;
  logic [6:0]         index128;
  logic               second8;
  logic               rotate2;
  logic               second4;
  logic [1:0]         power2;
  logic               second2;
  logic [3:0]         index16;
  logic               odd1;
  // only some bits of each position decode a control
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]         at_rotate1;
  logic [6:0]         at_bf32;
  logic [6:0]         at_w8_1;
  logic [6:0]         at_bf16;
  logic [6:0]         at_bf8;
  logic [6:0]         at_rotate2;
  logic [6:0]         at_bf4;
  logic [6:0]         at_w8_2;
  logic [6:0]         at_bf2;
  logic [6:0]         at_twiddle16;
  logic [6:0]         at_bf1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [22:0] bf64_i;
  logic signed [22:0] bf64_q;
  logic signed [22:0] bf64_delay_i;
  logic signed [22:0] bf64_delay_q;
  logic signed [22:0] bf64_feedback_i;
  logic signed [22:0] bf64_feedback_q;
  logic signed [22:0] rotate1_i;
  logic signed [22:0] rotate1_q;
  logic signed [22:0] bf32_i;
  logic signed [22:0] bf32_q;
  logic signed [22:0] bf32_delay_i;
  logic signed [22:0] bf32_delay_q;
  logic signed [22:0] bf32_feedback_i;
  logic signed [22:0] bf32_feedback_q;
  logic signed [22:0] w8_1_i;
  logic signed [22:0] w8_1_q;
  logic signed [22:0] bf16_i;
  logic signed [22:0] bf16_q;
  logic signed [22:0] bf16_delay_i;
  logic signed [22:0] bf16_delay_q;
  logic signed [22:0] bf16_feedback_i;
  logic signed [22:0] bf16_feedback_q;
  logic signed [15:0] twiddle128_r;
  logic signed [15:0] twiddle128_i;
  logic signed [22:0] w128_i;
  logic signed [22:0] w128_q;
  logic signed [22:0] bf8_i;
  logic signed [22:0] bf8_q;
  logic signed [22:0] bf8_delay_i;
  logic signed [22:0] bf8_delay_q;
  logic signed [22:0] bf8_feedback_i;
  logic signed [22:0] bf8_feedback_q;
  logic signed [22:0] rotate2_i;
  logic signed [22:0] rotate2_q;
  logic signed [22:0] bf4_i;
  logic signed [22:0] bf4_q;
  logic signed [22:0] bf4_delay_i;
  logic signed [22:0] bf4_delay_q;
  logic signed [22:0] bf4_feedback_i;
  logic signed [22:0] bf4_feedback_q;
  logic signed [22:0] w8_2_i;
  logic signed [22:0] w8_2_q;
  logic signed [22:0] bf2_i;
  logic signed [22:0] bf2_q;
  logic signed [22:0] bf2_delay_i;
  logic signed [22:0] bf2_delay_q;
  logic signed [15:0] twiddle16_r;
  logic signed [15:0] twiddle16_i;
  logic signed [22:0] w16_i;
  logic signed [22:0] w16_q;

  logic               delay64_wen;
  logic [5:0]         delay64_waddr;
  logic [45:0]        delay64_wdata;
  logic               delay64_ren;
  logic [5:0]         delay64_raddr;
  logic [45:0]        delay64_rdata;
  logic               delay32_wen;
  logic [4:0]         delay32_waddr;
  logic [45:0]        delay32_wdata;
  logic               delay32_ren;
  logic [4:0]         delay32_raddr;
  logic [45:0]        delay32_rdata;

  // register the input sample
  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_start <= in_start;
    end
  end

  // count positions, restarting with each stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_start) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // take the flags of each line as it enters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_start <= '0;
    end else if (position == '0) begin
      line_valid <= {line_valid[LINES_IN_FLIGHT-2:0], sample_valid};
      line_start <= {line_start[LINES_IN_FLIGHT-2:0], sample_start};
    end
  end

  // give each line its flags as it leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else if (position == OUTPUT_LINE_AHEAD) begin
      out_valid <= line_valid[LINES_IN_FLIGHT-1];
      out_start <= line_start[LINES_IN_FLIGHT-1];
    end else begin
      out_start <= 1'b0;
    end
  end

  // decode each step's control one cycle ahead of its sample
  assign at_rotate1 = ahead(position, AT_ROTATE1);
  assign at_bf32 = ahead(position, AT_BUTTERFLY32);
  assign at_w8_1 = ahead(position, AT_W8_1);
  assign at_bf16 = ahead(position, AT_BUTTERFLY16);
  assign at_bf8 = ahead(position, AT_BUTTERFLY8);
  assign at_rotate2 = ahead(position, AT_ROTATE2);
  assign at_bf4 = ahead(position, AT_BUTTERFLY4);
  assign at_w8_2 = ahead(position, AT_W8_2);
  assign at_bf2 = ahead(position, AT_BUTTERFLY2);
  assign at_twiddle16 = ahead(position, AT_W16 - 1);
  assign at_bf1 = ahead(position, AT_BUTTERFLY1);

  always_ff @(posedge clk) begin
    rotate1 <= at_rotate1[6] & at_rotate1[5];
    second32 <= at_bf32[5];
    power1 <= {at_w8_1[4] & at_w8_1[5], at_w8_1[4] & at_w8_1[6]};
    second16 <= at_bf16[4];
    index128 <= ahead(position, AT_W128 - 1);
    second8 <= at_bf8[3];
    rotate2 <= at_rotate2[3] & at_rotate2[2];
    second4 <= at_bf4[2];
    power2 <= {at_w8_2[1] & at_w8_2[2], at_w8_2[1] & at_w8_2[3]};
    second2 <= at_bf2[1];
    index16 <= at_twiddle16[3:0];
    odd1 <= at_bf1[0];
  end

  // step 1, BF(64) with its delay in the 64x64 macro
  cgh_fft_butterfly u_bf64 (
    .clk(clk),
    .second(position[6]),
    .in_i(sample_i),
    .in_q(sample_q),
    .feedback_i(bf64_feedback_i),
    .feedback_q(bf64_feedback_q),
    .delay_i(bf64_delay_i),
    .delay_q(bf64_delay_q),
    .out_i(bf64_i),
    .out_q(bf64_q)
  );

  cgh_fft_delay_ram #(
    .ADDRESS_BITS(6),
    .OFFSET(LOOP_REGISTERS)
  ) u_line64 (
    .clk(clk),
    .rst_n(rst_n),
    .in_i(bf64_delay_i),
    .in_q(bf64_delay_q),
    .write_enable(delay64_wen),
    .write_address(delay64_waddr),
    .write_data(delay64_wdata),
    .read_enable(delay64_ren),
    .read_address(delay64_raddr),
    .read_data(delay64_rdata),
    .out_i(bf64_feedback_i),
    .out_q(bf64_feedback_q)
  );

  cgh_mem_tp_64x64 u_delay64 (
    .clk(clk),
    .rst_n(rst_n),
    .wen(delay64_wen),
    .waddr(delay64_waddr),
    .wdata(delay64_wdata),
    .ren(delay64_ren),
    .raddr(delay64_raddr),
    .rdata(delay64_rdata),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject64),
    .bist_fail(bist_fail[0])
  );

  // step 2, -j where a6 and a5 are set
  cgh_fft_minus_j u_rotate1 (
    .clk(clk),
    .rotate(rotate1),
    .in_i(bf64_i),
    .in_q(bf64_q),
    .out_i(rotate1_i),
    .out_q(rotate1_q)
  );

  // step 3, BF(32) with its delay in the 32x46 macro
  cgh_fft_butterfly u_bf32 (
    .clk(clk),
    .second(second32),
    .in_i(rotate1_i),
    .in_q(rotate1_q),
    .feedback_i(bf32_feedback_i),
    .feedback_q(bf32_feedback_q),
    .delay_i(bf32_delay_i),
    .delay_q(bf32_delay_q),
    .out_i(bf32_i),
    .out_q(bf32_q)
  );

  cgh_fft_delay_ram #(
    .ADDRESS_BITS(5),
    .OFFSET(LOOP_REGISTERS)
  ) u_line32 (
    .clk(clk),
    .rst_n(rst_n),
    .in_i(bf32_delay_i),
    .in_q(bf32_delay_q),
    .write_enable(delay32_wen),
    .write_address(delay32_waddr),
    .write_data(delay32_wdata),
    .read_enable(delay32_ren),
    .read_address(delay32_raddr),
    .read_data(delay32_rdata),
    .out_i(bf32_feedback_i),
    .out_q(bf32_feedback_q)
  );

  cgh_mem_tp_32x46 u_delay32 (
    .clk(clk),
    .rst_n(rst_n),
    .wen(delay32_wen),
    .waddr(delay32_waddr),
    .wdata(delay32_wdata),
    .ren(delay32_ren),
    .raddr(delay32_raddr),
    .rdata(delay32_rdata),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject32),
    .bist_fail(bist_fail[1])
  );

  // step 4, W8^(a4 (a6 + 2 a5))
  cgh_fft_w8 u_w8_1 (
    .clk(clk),
    .power(power1),
    .in_i(bf32_i),
    .in_q(bf32_q),
    .out_i(w8_1_i),
    .out_q(w8_1_q)
  );

  // step 5, BF(16)
  cgh_fft_butterfly u_bf16 (
    .clk(clk),
    .second(second16),
    .in_i(w8_1_i),
    .in_q(w8_1_q),
    .feedback_i(bf16_feedback_i),
    .feedback_q(bf16_feedback_q),
    .delay_i(bf16_delay_i),
    .delay_q(bf16_delay_q),
    .out_i(bf16_i),
    .out_q(bf16_q)
  );

  cgh_pipe #(
    .WIDTH(46),
    .DEPTH(16 - BUTTERFLY_LATENCY)
  ) u_line16 (
    .clk(clk),
    .d({bf16_delay_i, bf16_delay_q}),
    .q({bf16_feedback_i, bf16_feedback_q})
  );

  // step 6, W128^((a mod 16) (a6 + 2 a5 + 4 a4))
  cgh_fft_twiddle128 u_twiddle128 (
    .position(index128),
    .twiddle_r(twiddle128_r),
    .twiddle_i(twiddle128_i)
  );

  cgh_fft_multiplier u_w128 (
    .clk(clk),
    .twiddle_r(twiddle128_r),
    .twiddle_i(twiddle128_i),
    .in_i(bf16_i),
    .in_q(bf16_q),
    .out_i(w128_i),
    .out_q(w128_q)
  );

  // step 7, BF(8)
  cgh_fft_butterfly u_bf8 (
    .clk(clk),
    .second(second8),
    .in_i(w128_i),
    .in_q(w128_q),
    .feedback_i(bf8_feedback_i),
    .feedback_q(bf8_feedback_q),
    .delay_i(bf8_delay_i),
    .delay_q(bf8_delay_q),
    .out_i(bf8_i),
    .out_q(bf8_q)
  );

  cgh_pipe #(
    .WIDTH(46),
    .DEPTH(8 - BUTTERFLY_LATENCY)
  ) u_line8 (
    .clk(clk),
    .d({bf8_delay_i, bf8_delay_q}),
    .q({bf8_feedback_i, bf8_feedback_q})
  );

  // step 8, -j where a3 and a2 are set
  cgh_fft_minus_j u_rotate2 (
    .clk(clk),
    .rotate(rotate2),
    .in_i(bf8_i),
    .in_q(bf8_q),
    .out_i(rotate2_i),
    .out_q(rotate2_q)
  );

  // step 9, BF(4)
  cgh_fft_butterfly u_bf4 (
    .clk(clk),
    .second(second4),
    .in_i(rotate2_i),
    .in_q(rotate2_q),
    .feedback_i(bf4_feedback_i),
    .feedback_q(bf4_feedback_q),
    .delay_i(bf4_delay_i),
    .delay_q(bf4_delay_q),
    .out_i(bf4_i),
    .out_q(bf4_q)
  );

  cgh_pipe #(
    .WIDTH(46),
    .DEPTH(4 - BUTTERFLY_LATENCY)
  ) u_line4 (
    .clk(clk),
    .d({bf4_delay_i, bf4_delay_q}),
    .q({bf4_feedback_i, bf4_feedback_q})
  );

  // step 10, W8^(a1 (a3 + 2 a2))
  cgh_fft_w8 u_w8_2 (
    .clk(clk),
    .power(power2),
    .in_i(bf4_i),
    .in_q(bf4_q),
    .out_i(w8_2_i),
    .out_q(w8_2_q)
  );

  // Step 11, BF(2). Its two pipeline registers are the whole delay, so the
  // difference comes straight back.
  cgh_fft_butterfly u_bf2 (
    .clk(clk),
    .second(second2),
    .in_i(w8_2_i),
    .in_q(w8_2_q),
    .feedback_i(bf2_delay_i),
    .feedback_q(bf2_delay_q),
    .delay_i(bf2_delay_i),
    .delay_q(bf2_delay_q),
    .out_i(bf2_i),
    .out_q(bf2_q)
  );

  // step 12, W16^(a0 (a3 + 2 a2 + 4 a1))
  cgh_fft_twiddle16 u_twiddle16 (
    .position(index16),
    .twiddle_r(twiddle16_r),
    .twiddle_i(twiddle16_i)
  );

  cgh_fft_multiplier u_w16 (
    .clk(clk),
    .twiddle_r(twiddle16_r),
    .twiddle_i(twiddle16_i),
    .in_i(bf2_i),
    .in_q(bf2_q),
    .out_i(w16_i),
    .out_q(w16_q)
  );

  // Step 13, BF(1). A delay loop of one cycle would hold the adder and the
  // saturation in one cycle, so this step adds forward without feedback.
  cgh_fft_butterfly_feedforward u_bf1 (
    .clk(clk),
    .odd(odd1),
    .in_i(w16_i),
    .in_q(w16_q),
    .out_i(out_i),
    .out_q(out_q)
  );

endmodule
