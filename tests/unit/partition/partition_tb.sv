// Partition unit testbench

`timescale 1ns / 1ps

module partition_tb;

  localparam int SLOTS = 8;
  localparam int BEATS = 2048;
  localparam int MAX_PASSES = 64;
  localparam int PASS_FIELDS = 2 + 2 * SLOTS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // partition ports
  logic              seq_start;
  logic [1:0]        seq_pass;
  logic [3:0]        seq_shift;
  logic              seq_cold;
  logic              seq_last;
  logic              seq_tbuf;
  logic [SLOTS-1:0]  stat_done;
  logic [1:0]        stat_pass [SLOTS];
  logic [4:0]        stat_peak [SLOTS];
  logic [11:0]       stat_sat [SLOTS];
  logic [SLOTS-1:0]  xchg_out_valid;
  logic [31:0]       xchg_out_data [SLOTS];
  logic [SLOTS-1:0]  xchg_in_valid;
  logic [31:0]       xchg_in_data [SLOTS];
  logic [SLOTS-1:0]  load_valid;
  logic [63:0]       load_data;
  logic              load_clear;
  logic [SLOTS-1:0]  phase_ready;
  logic [SLOTS-1:0]  phase_valid;
  logic [63:0]       phase_data [SLOTS];
  logic [7:0]        bist_fail [SLOTS];
  logic [7:0]        scan_out [SLOTS];

  for (genvar p = 0; p < SLOTS; p++) begin : g_slot
    cgh_partition u_part (
      .core_clk(clk),
      .rst_n(rst_n),
      .slot_id(3'(p)),
      .seq_start(seq_start),
      .seq_pass(seq_pass),
      .seq_shift(seq_shift),
      .seq_cold(seq_cold),
      .seq_last(seq_last),
      .seq_tbuf(seq_tbuf),
      .stat_done(stat_done[p]),
      .stat_pass(stat_pass[p]),
      .stat_peak(stat_peak[p]),
      .stat_sat(stat_sat[p]),
      .xchg_out_valid(xchg_out_valid[p]),
      .xchg_out_data(xchg_out_data[p]),
      .xchg_in_valid(xchg_in_valid[p]),
      .xchg_in_data(xchg_in_data[p]),
      .load_valid(load_valid[p]),
      .load_buf(1'b0),
      .load_data(load_data),
      .load_clear(load_clear),
      .phase_ready(phase_ready[p]),
      .phase_buf(1'b0),
      .phase_valid(phase_valid[p]),
      .phase_data(phase_data[p]),
      .bist_active(1'b0),
      .bist_valid(1'b0),
      .bist_write(1'b0),
      .bist_read(1'b0),
      .bist_addr(8'd0),
      .bist_invert(1'b0),
      .bist_checker(1'b0),
      .bist_clear(1'b0),
      .bist_inject(1'b0),
      .bist_inject_sel(3'd0),
      .bist_fail(bist_fail[p]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(8'd0),
      .scan_out(scan_out[p])
    );
  end

  // exchange: select from partition 0's first output, then five stages
  logic [2:0]  cycle_count;
  logic [2:0]  select_count;
  logic        first_seen;
  logic        stage_valid [5][SLOTS];
  logic [31:0] stage_data [5][SLOTS];

  assign select_count = (xchg_out_valid[0] && !first_seen) ? 3'd0 : cycle_count;

  function automatic logic [2:0] bitrev3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  always_ff @(posedge clk) begin
    first_seen <= xchg_out_valid[0];
    cycle_count <= select_count + 3'd1;
    for (int d = 0; d < SLOTS; d++) begin
      logic [2:0] source;
      source = select_count - bitrev3(3'(d));
      stage_valid[0][d] <= xchg_out_valid[source];
      stage_data[0][d] <= xchg_out_data[source];
      for (int s = 1; s < 5; s++) begin
        stage_valid[s][d] <= stage_valid[s-1][d];
        stage_data[s][d] <= stage_data[s-1][d];
      end
    end
  end

  for (genvar d = 0; d < SLOTS; d++) begin : g_exchange
    assign xchg_in_valid[d] = stage_valid[4][d];
    assign xchg_in_data[d] = stage_data[4][d];
  end

  // case data
  logic [63:0] target_beats [BEATS];
  logic [63:0] phase_beats [BEATS];
  logic [11:0] pass_table [MAX_PASSES * PASS_FIELDS];
  int          passes;
  int          errors = 0;
  string       case_dir;

  // check every pass report against the model
  int done_count [SLOTS];
  int done_total = 0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      if (rst_n && stat_done[p]) begin
        int row;
        row = done_count[p] * PASS_FIELDS;
        if (stat_pass[p] != 2'(pass_table[row]) ||
            stat_peak[p] != 5'(pass_table[row + 2 + p]) ||
            stat_sat[p] != pass_table[row + 2 + SLOTS + p]) begin
          $display("ERROR: slot %0d pass %0d reported kind %0d peak %0d sat %0d, model %0d %0d %0d",
                   p, done_count[p], stat_pass[p], stat_peak[p], stat_sat[p],
                   pass_table[row], pass_table[row + 2 + p], pass_table[row + 2 + SLOTS + p]);
          errors++;
        end
        done_count[p]++;
        done_total++;
      end
    end
  end

  // collect phase beats
  int beat_count [SLOTS];
  int beat_total = 0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      if (rst_n && phase_valid[p]) begin
        int beat;
        beat = 256 * p + beat_count[p];
        if (phase_data[p] !== phase_beats[beat]) begin
          if (errors < 20) begin
            $display("ERROR: phase beat %0d is %016x, model %016x", beat, phase_data[p], phase_beats[beat]);
          end
          errors++;
        end
        beat_count[p]++;
        beat_total++;
      end
    end
  end

  task automatic start_pass(input int index, input logic cold, input logic last);
    int row;
    row = index * PASS_FIELDS;
    @(negedge clk);
    seq_start = 1'b1;
    seq_pass = 2'(pass_table[row]);
    seq_shift = 4'(pass_table[row + 1]);
    seq_cold = cold;
    seq_last = last;
    seq_tbuf = 1'b0;
    @(negedge clk);
    seq_start = 1'b0;
    $display("%0t: pass %0d kind P%0d started", $time, index, pass_table[row] + 1);
  endtask

  task automatic wait_done(input int index);
    wait (done_total == SLOTS * (index + 1));
  endtask

  initial begin
    int iterations;

    // read the case
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/target.hex"}, target_beats);
    $readmemh({case_dir, "/phase.hex"}, phase_beats);
    for (int i = 0; i < MAX_PASSES * PASS_FIELDS; i++) begin
      pass_table[i] = 12'hfff;
    end
    $readmemh({case_dir, "/passes.hex"}, pass_table);
    passes = 0;
    while (passes < MAX_PASSES && pass_table[passes * PASS_FIELDS] != 12'hfff) begin
      passes++;
    end
    iterations = passes / 4;
    $display("case %s: %0d iterations", case_dir, iterations);

    // hold reset for 16 cycles
    seq_start = 1'b0;
    load_valid = '0;
    load_clear = 1'b0;
    phase_ready = '0;
    for (int p = 0; p < SLOTS; p++) begin
      done_count[p] = 0;
      beat_count[p] = 0;
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // load the target, beat k to partition (k % 16) / 2
    for (int k = 0; k < BEATS; k++) begin
      @(negedge clk);
      load_valid = SLOTS'(1) << ((k % 16) / 2);
      load_data = target_beats[k];
    end
    @(negedge clk);
    load_valid = '0;
    repeat (8) @(negedge clk);

    // run the passes on the sequencer's schedule
    for (int iteration = 0; iteration < iterations; iteration++) begin
      int base;
      base = 4 * iteration;
      start_pass(base, iteration == 0, 1'b0);
      wait_done(base);
      start_pass(base + 1, 1'b0, 1'b0);
      repeat (2048 - 2) @(negedge clk);
      start_pass(base + 2, 1'b0, 1'b0);
      wait_done(base + 2);
      start_pass(base + 3, 1'b0, iteration == iterations - 1);
      if (iteration < iterations - 1) begin
        repeat (2048 - 2) @(negedge clk);
      end
    end
    wait_done(passes - 1);
    $display("%0t: all passes reported", $time);

    // read out the phases, partitions in order, credits at random
    for (int p = 0; p < SLOTS; p++) begin
      int credits;
      credits = 0;
      while (credits < 256) begin
        @(negedge clk);
        phase_ready = '0;
        if ($urandom_range(3) != 0) begin
          phase_ready = SLOTS'(1) << p;
          credits++;
        end
      end
      @(negedge clk);
      phase_ready = '0;
      wait (beat_count[p] == 256);
    end
    repeat (16) @(negedge clk);

    if (beat_total != BEATS) begin
      $display("ERROR: %0d phase beats", beat_total);
      errors++;
    end
    if (errors == 0) begin
      $display("PARTITION TEST PASS");
    end else begin
      $display("PARTITION TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("PARTITION TEST FAIL: watchdog");
    $finish;
  end

endmodule
