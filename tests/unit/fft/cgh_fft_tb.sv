// FFT unit testbench

`timescale 1ns / 1ps

module cgh_fft_tb;

  localparam int MAXIMUM_CYCLES = 1 << 14;
  localparam int MAXIMUM_SAMPLES = 1 << 14;
  localparam int MAXIMUM_STREAMS = 16;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic               in_start;
  logic signed [22:0] in_i;
  logic signed [22:0] in_q;
  logic               out_valid;
  logic               out_start;
  logic signed [22:0] out_i;
  logic signed [22:0] out_q;
  logic [1:0]         bist_fail;

  logic [47:0] stimulus [MAXIMUM_CYCLES];
  logic [46:0] expected [MAXIMUM_SAMPLES];
  int          start_cycles [MAXIMUM_STREAMS];

  string stimulus_file;
  string expected_file;
  int    cycles;
  int    samples;
  int    cycle;
  int    received;
  int    mismatches;
  int    starts_in;
  int    starts_out;
  int    latency_errors;
  int    flag_errors;
  logic  expected_start;
  logic signed [22:0] expected_i;
  logic signed [22:0] expected_q;

  cgh_fft dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_i(in_i),
    .in_q(in_q),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_i(out_i),
    .out_q(out_q),
    .bist_active(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_addr(8'd0),
    .bist_invert(1'b0),
    .bist_checker(1'b0),
    .bist_clear(1'b0),
    .bist_inject64(1'b0),
    .bist_inject32(1'b0),
    .bist_fail(bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // read the vectors
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("samples=%d", samples)) begin
      $display("FFT UNIT FAIL: missing +stimulus, +expected, +cycles or +samples");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    $display("fft_tb: %0d input cycles, %0d expected samples, latency %0d", cycles, samples, dut.LATENCY);
  end

  // reset, then drive one stimulus word a cycle
  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_i = '0;
    in_q = '0;
    cycle = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      {in_valid, in_start, in_i, in_q} = stimulus[c];
      if (in_start) begin
        start_cycles[starts_in] = cycle;
        $display("fft_tb: stream %0d starts at cycle %0d", starts_in, cycle);
        starts_in++;
      end
      @(negedge clk);
    end
    {in_valid, in_start} = 2'b00;
    repeat (dut.LATENCY + 130) @(negedge clk);
    finish_run();
  end

  // count cycles at the falling edge, where the outputs are stable
  always @(negedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // compare each valid output with the model
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= samples) begin
        if (mismatches < 10) begin
          $display("fft_tb: ERROR output beyond the %0d expected samples at cycle %0d", samples, cycle);
        end
        mismatches++;
      end else begin
        {expected_start, expected_i, expected_q} = expected[received];
        if (out_start !== expected_start) begin
          flag_errors++;
          $display("fft_tb: ERROR sample %0d out_start %0b, expected %0b", received, out_start, expected_start);
        end
        if (out_i !== expected_i || out_q !== expected_q) begin
          if (mismatches < 10) begin
            $display("fft_tb: ERROR sample %0d (line %0d, position %0d): got (%0d, %0d), expected (%0d, %0d)",
                     received, received / 128, received % 128, out_i, out_q, expected_i, expected_q);
          end
          mismatches++;
        end
        if (out_start) begin
          if (cycle - start_cycles[starts_out] != dut.LATENCY) begin
            latency_errors++;
            $display("fft_tb: ERROR stream %0d leaves after %0d cycles", starts_out, cycle - start_cycles[starts_out]);
          end
          starts_out++;
        end
      end
      received++;
      if (received % 128 == 0) begin
        $display("fft_tb: line %0d checked at cycle %0d, %0d mismatches so far", received / 128 - 1, cycle, mismatches);
      end
    end else if (rst_n && out_start) begin
      flag_errors++;
      $display("fft_tb: ERROR out_start without out_valid at cycle %0d", cycle);
    end
  end

  // watchdog
  initial begin
    #(MAXIMUM_CYCLES * 2);
    $display("FFT UNIT FAIL: watchdog");
    $finish;
  end

  task automatic finish_run();
    if (mismatches == 0 && received == samples && latency_errors == 0 && flag_errors == 0
        && starts_out == starts_in && starts_in > 0) begin
      $display("FFT UNIT PASS: %0d samples in %0d streams bit-exact, latency %0d", received, starts_out, dut.LATENCY);
    end else begin
      $display("FFT UNIT FAIL: %0d of %0d samples received, %0d mismatches, %0d flag errors, %0d latency errors, %0d of %0d streams",
               received, samples, mismatches, flag_errors, latency_errors, starts_out, starts_in);
    end
    $finish;
  endtask

endmodule
