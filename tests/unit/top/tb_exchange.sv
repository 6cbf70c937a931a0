// Exchange harness

`timescale 1ns / 1ps

module tb_exchange;
  import cgh_pkg::*;

  localparam int LATENCY = 6;
  localparam int PASS_SAMPLES = 2048;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [SLOTS-1:0] source_valid = '0;
  logic [31:0]      source_data [SLOTS];
  logic [SLOTS-1:0] destination_valid;
  logic [31:0]      destination_data [SLOTS];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int pair_seen [SLOTS][SLOTS];

  // expected arrivals, indexed by capture cycle and destination
  logic        expect_valid [int][SLOTS];
  logic [31:0] expect_data [int][SLOTS];

  cgh_exchange dut (
    .clk(clk),
    .rst_n(rst_n),
    .source_valid(source_valid),
    .source_data(source_data),
    .destination_valid(destination_valid),
    .destination_data(destination_data)
  );

  always #0.4715 clk = ~clk;

  function automatic logic [2:0] bitrev3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // A source word carries its source, pass and sample index.
  function automatic logic [31:0] word(input int source, input int pass, input int sample);
    return {4'(source), 4'(pass), 24'(sample)};
  endfunction

  // stimulus, indexed by launch cycle and source
  logic        stimulus_valid [int][SLOTS];
  logic [31:0] stimulus_data [int][SLOTS];
  int          last_cycle = 0;

  // One process drives the sources, as the partitions' output registers do,
  // and checks what a destination input register captures at the same edge.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < SLOTS; d++) begin
        logic want_valid;
        want_valid = expect_valid.exists(cycle) ? expect_valid[cycle][d] : 1'b0;
        if (destination_valid[d] !== want_valid) begin
          if (errors < 5) $display("tb_exchange: cycle %0d destination %0d valid %b, expected %b", cycle, d, destination_valid[d], want_valid);
          errors++;
        end else if (want_valid) begin
          if (destination_data[d] !== expect_data[cycle][d]) begin
            if (errors < 5) $display("tb_exchange: cycle %0d destination %0d data %h, expected %h", cycle, d, destination_data[d], expect_data[cycle][d]);
            errors++;
          end else begin
            checked++;
            pair_seen[destination_data[d][31:28]][d]++;
          end
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (stimulus_valid.exists(cycle) && stimulus_valid[cycle][s]) begin
          source_valid[s] <= 1'b1;
          source_data[s] <= stimulus_data[cycle][s];
        end else begin
          source_valid[s] <= 1'b0;
          source_data[s] <= $urandom;
        end
      end
      cycle++;
    end
  end

  // Schedule one pass: source s starts s cycles after source 0.
  task automatic schedule_pass(input int pass, input int start, input int samples);
    for (int t = 0; t < samples + SLOTS - 1; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int n;
        n = t - s;
        stimulus_valid[start + t][s] = n >= 0 && n < samples;
        stimulus_data[start + t][s] = word(s, pass, n);
        if (n >= 0 && n < samples) begin
          expect_valid[start + t + LATENCY][bitrev3(3'(n % 8))] = 1'b1;
          expect_data[start + t + LATENCY][bitrev3(3'(n % 8))] = word(s, pass, n);
        end
      end
    end
    last_cycle = start + samples + SLOTS + LATENCY;
    $display("tb_exchange: pass %0d of %0d samples scheduled at cycle %0d", pass, samples, start);
  endtask

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      source_data[s] = '0;
    end

    // full passes with gaps of different lengths
    schedule_pass(1, 3, PASS_SAMPLES);
    schedule_pass(2, 2260, PASS_SAMPLES);
    schedule_pass(3, 4330, 64);
    schedule_pass(4, 4401, PASS_SAMPLES);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (cycle < last_cycle + 10) begin
      @(posedge clk);
      if (cycle % 2048 == 0) $display("tb_exchange: cycle %0d, %0d samples checked", cycle, checked);
    end

    for (int s = 0; s < SLOTS; s++) begin
      for (int d = 0; d < SLOTS; d++) begin
        if (pair_seen[s][d] == 0) begin
          $display("tb_exchange: pair %0d to %0d never seen", s, d);
          errors++;
        end
      end
    end

    $display("tb_exchange: %0d samples checked", checked);
    if (errors == 0 && checked == 3 * PASS_SAMPLES * SLOTS + 64 * SLOTS) begin
      $display("PASS tb_exchange");
    end else begin
      $display("FAIL tb_exchange: %0d errors, %0d samples checked", errors, checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL tb_exchange: watchdog");
    $finish;
  end

endmodule
