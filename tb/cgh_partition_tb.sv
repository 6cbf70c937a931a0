// Tilefish-CGH partition testbench

`timescale 1ns/1ps

module cgh_partition_tb;

  localparam int MACROS = 8;
  localparam int WORDS = 256;
  localparam int READOUT_BEATS = 256;
  localparam int PASS_SAMPLES = 2048;
  localparam int CASE_PASSES = 5;
  localparam int SLOTS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int LOCAL_RESET_STAGES = 2;
  localparam int OUTPUT_RESET_CYCLES = 3;

  // pass timing at the pins, from the cycle of seq_start
  localparam int FIRST_OUTPUT_CYCLE = 183;
  localparam int FIRST_ARRIVAL_CYCLE = FIRST_OUTPUT_CYCLE + 6;
  localparam int REPORT_CYCLES = 10;
  localparam int PASS_LIMIT_CYCLES = 3000;
  localparam int FLAG_CYCLES = 4;
  localparam int FLUSH_CYCLES = 256;
  localparam int PARTIAL_BEATS = 40;
  localparam int PARTIAL_WORDS = 100;
  localparam int BEAT_SPACING = 8;
  localparam int MAX_CREDITS = 4;
  localparam int MAX_ERRORS = 10;
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam string CASE_FOLDER = "tests/cases/partition";
  localparam logic [63:0] MISSING64 = 64'hBAD0_BAD0_BAD0_BAD0;
  localparam logic [31:0] MISSING32 = 32'hBAD0_BAD0;
  localparam logic [3:0] MISSING_CODE = 4'hF;

  localparam logic [1:0] PASS_P1 = 2'd0;
  localparam logic [1:0] PASS_P3 = 2'd2;

  // BIST background codes: bit 1 checkerboard, bit 0 inverted
  localparam int ZEROS = 0;
  localparam int ONES = 1;
  localparam int CHECKER = 2;
  localparam int FROM_FILE = -1;

  // macro depths in index order: field A, field B, target 0 and 1, delay 64, delay 32
  localparam int DEPTH [MACROS] = '{256, 256, 256, 256, 256, 256, 64, 32};
  localparam int DELAY64_MACRO = 6;

  // clock
  real period_ns;
  real high_ns;
  logic core_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    core_clk = 1'b0;
    #(0.001);
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // partition ports
  logic        rst_n;
  logic [2:0]  slot_id;
  logic        seq_start;
  logic [1:0]  seq_pass;
  logic [3:0]  seq_shift;
  logic        seq_cold;
  logic        seq_last;
  logic        seq_tbuf;
  logic        stat_done;
  logic [1:0]  stat_pass;
  logic [4:0]  stat_peak;
  logic [11:0] stat_sat;
  logic        xchg_out_valid;
  logic [31:0] xchg_out_data;
  logic        xchg_in_valid;
  logic [31:0] xchg_in_data;
  logic        load_valid;
  logic        load_buf;
  logic [63:0] load_data;
  logic        load_clear;
  logic        phase_ready;
  logic        phase_buf;
  logic        phase_valid;
  logic [63:0] phase_data;
  logic        bist_active;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_invert;
  logic        bist_checker;
  logic        bist_clear;
  logic        bist_inject;
  logic [2:0]  bist_inject_sel;
  logic [7:0]  bist_fail;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cgh_partition dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .slot_id(slot_id),
    .seq_start(seq_start),
    .seq_pass(seq_pass),
    .seq_shift(seq_shift),
    .seq_cold(seq_cold),
    .seq_last(seq_last),
    .seq_tbuf(seq_tbuf),
    .stat_done(stat_done),
    .stat_pass(stat_pass),
    .stat_peak(stat_peak),
    .stat_sat(stat_sat),
    .xchg_out_valid(xchg_out_valid),
    .xchg_out_data(xchg_out_data),
    .xchg_in_valid(xchg_in_valid),
    .xchg_in_data(xchg_in_data),
    .load_valid(load_valid),
    .load_buf(load_buf),
    .load_data(load_data),
    .load_clear(load_clear),
    .phase_ready(phase_ready),
    .phase_buf(phase_buf),
    .phase_valid(phase_valid),
    .phase_data(phase_data),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject),
    .bist_inject_sel(bist_inject_sel),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Run state and reporting

  string test_name;
  int slot;
  int errors;
  longint cycle;
  bit finished;
  int unsigned random_state;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("run %s ended at cycle %0d (%0.1f us)", test_name, cycle, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // stop a run that hangs
  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Case files from the reference model

  logic [3:0]  background_codes [WORDS];
  logic [63:0] bist_readout0 [READOUT_BEATS];
  logic [63:0] bist_readout1 [READOUT_BEATS];
  logic [63:0] target_words [WORDS];
  logic [63:0] phase_words [READOUT_BEATS];
  logic [31:0] row_arrivals [PASS_SAMPLES];
  logic [31:0] column_arrivals [PASS_SAMPLES];
  logic [31:0] p1_outputs [PASS_SAMPLES];
  logic [31:0] p3_outputs [PASS_SAMPLES];
  logic [31:0] panel_outputs [PASS_SAMPLES];
  int case_kind [CASE_PASSES];
  int case_shift [CASE_PASSES];
  int case_peak [CASE_PASSES];
  int case_saturated [CASE_PASSES];
  int case_buffer;
  logic [31:0] cold_outputs [SLOTS * PASS_SAMPLES];
  int cold_shift [SLOTS];
  int cold_peak [SLOTS];
  int cold_saturated [SLOTS];

  task automatic read_case();
    int handle;
    int count;
    int fields;
    string line;
    for (int i = 0; i < WORDS; i++) begin
      background_codes[i] = MISSING_CODE;
      bist_readout0[i] = MISSING64;
      bist_readout1[i] = MISSING64;
      target_words[i] = MISSING64;
      phase_words[i] = MISSING64;
    end
    for (int k = 0; k < SLOTS * PASS_SAMPLES; k++) begin
      cold_outputs[k] = MISSING32;
    end
    for (int k = 0; k < PASS_SAMPLES; k++) begin
      row_arrivals[k] = MISSING32;
      column_arrivals[k] = MISSING32;
      p1_outputs[k] = MISSING32;
      p3_outputs[k] = MISSING32;
      panel_outputs[k] = MISSING32;
    end
    $readmemh({CASE_FOLDER, "/backgrounds.hex"}, background_codes);
    $readmemh({CASE_FOLDER, "/bist_readout_0.hex"}, bist_readout0);
    $readmemh({CASE_FOLDER, "/bist_readout_1.hex"}, bist_readout1);
    $readmemh({CASE_FOLDER, "/target.hex"}, target_words);
    $readmemh({CASE_FOLDER, "/phase.hex"}, phase_words);
    $readmemh({CASE_FOLDER, "/arrivals_p1.hex"}, row_arrivals);
    $readmemh({CASE_FOLDER, "/arrivals_p3.hex"}, column_arrivals);
    $readmemh({CASE_FOLDER, "/out_p1.hex"}, p1_outputs);
    $readmemh({CASE_FOLDER, "/out_p3.hex"}, p3_outputs);
    $readmemh({CASE_FOLDER, "/out_p1_panel.hex"}, panel_outputs);
    $readmemh({CASE_FOLDER, "/out_cold_p1.hex"}, cold_outputs);
    if (background_codes[WORDS - 1] == MISSING_CODE || bist_readout0[WORDS - 1] == MISSING64 ||
        bist_readout1[WORDS - 1] == MISSING64 || target_words[WORDS - 1] == MISSING64 ||
        phase_words[WORDS - 1] == MISSING64 || row_arrivals[PASS_SAMPLES - 1] == MISSING32 ||
        column_arrivals[PASS_SAMPLES - 1] == MISSING32 || p1_outputs[PASS_SAMPLES - 1] == MISSING32 ||
        p3_outputs[PASS_SAMPLES - 1] == MISSING32 || panel_outputs[PASS_SAMPLES - 1] == MISSING32 ||
        cold_outputs[SLOTS * PASS_SAMPLES - 1] == MISSING32) begin
      fail($sformatf("a file in %s is missing or short", CASE_FOLDER));
    end

    // read the pass table
    count = 0;
    handle = $fopen({CASE_FOLDER, "/passes.txt"}, "r");
    if (handle == 0) begin
      fail("case file passes.txt is missing");
      return;
    end
    while (!$feof(handle) && count < CASE_PASSES) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d", case_kind[count], case_shift[count], case_peak[count],
                       case_saturated[count], case_buffer);
      if (fields != 5) begin
        fail($sformatf("passes.txt: cannot read the line '%s'", line));
      end
      count++;
    end
    $fclose(handle);
    if (count != CASE_PASSES) begin
      fail($sformatf("passes.txt lists %0d passes, not %0d", count, CASE_PASSES));
    end

    // read the cold P1 of each slot
    count = 0;
    handle = $fopen({CASE_FOLDER, "/cold_p1.txt"}, "r");
    if (handle == 0) begin
      fail("case file cold_p1.txt is missing");
      return;
    end
    while (!$feof(handle) && count < SLOTS) begin
      int listed_slot;
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d", listed_slot, cold_shift[count], cold_peak[count], cold_saturated[count]);
      if (fields != 4 || listed_slot != count) begin
        fail($sformatf("cold_p1.txt: cannot read the line '%s'", line));
      end
      count++;
    end
    $fclose(handle);
    if (count != SLOTS) begin
      fail($sformatf("cold_p1.txt lists %0d slots, not %0d", count, SLOTS));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset: outputs low while the partition is in reset

  int reset_age;
  int release_age;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0) begin
      reset_age <= reset_age + 1;
      release_age <= 0;
    end else begin
      reset_age <= 0;
      if (reset_age > 0) begin
        release_age <= 1;
      end else if (release_age > 0 && release_age < 1000) begin
        release_age <= release_age + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    // The output register follows the two local reset stages.
    if (reset_age >= OUTPUT_RESET_CYCLES || (release_age > 0 && release_age <= LOCAL_RESET_STAGES)) begin
      if ({stat_done, xchg_out_valid, phase_valid} !== 3'b000) begin
        fail($sformatf("stat_done %b, xchg_out_valid %b, phase_valid %b while the partition is in reset",
                       stat_done, xchg_out_valid, phase_valid));
      end
    end
    if (reset_age >= OUTPUT_RESET_CYCLES && bist_fail !== 8'd0) begin
      fail($sformatf("bist_fail is %08b while the partition is in reset", bist_fail));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Pass reports

  typedef struct {
    logic [1:0] kind;
    int peak;
    int saturated;
  } report_t;

  report_t expected_reports [$];

  always @(negedge core_clk) begin
    if (reset_age == 0 && release_age > LOCAL_RESET_STAGES) begin
      if (stat_done === 1'b1) begin
        if (expected_reports.size() == 0) begin
          fail($sformatf("stat_done for P%0d with no pass open", stat_pass + 1));
        end else begin
          report_t report;
          report = expected_reports.pop_front();
          if (stat_pass !== report.kind || stat_peak !== 5'(report.peak) || stat_sat !== 12'(report.saturated)) begin
            fail($sformatf("stat_done reports P%0d peak %0d saturated %0d, expected P%0d peak %0d saturated %0d",
                           stat_pass + 1, stat_peak, stat_sat, report.kind + 1, report.peak, report.saturated));
          end else begin
            note($sformatf("P%0d reported: peak %0d, %0d saturated", report.kind + 1, report.peak, report.saturated));
          end
        end
      end else if (stat_done !== 1'b0) begin
        fail($sformatf("stat_done is %b", stat_done));
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Exchange output: every sample against the model, in consecutive cycles

  logic [31:0] expected_outputs [2 * PASS_SAMPLES];
  bit outputs_armed;
  int outputs_due;
  int output_count;
  longint output_due_cycle;
  longint last_output_cycle;

  always @(negedge core_clk) begin
    if (reset_age == 0 && release_age > LOCAL_RESET_STAGES) begin
      if (xchg_out_valid === 1'b1) begin
        if (!outputs_armed || output_count >= outputs_due) begin
          fail("xchg_out_valid with no P1 or P3 output due");
        end else begin
          if (output_count == 0 && cycle != output_due_cycle) begin
            fail($sformatf("first exchange output at cycle %0d, expected %0d", cycle, output_due_cycle));
          end
          if (output_count > 0 && cycle != last_output_cycle + 1) begin
            fail($sformatf("exchange output %0d comes %0d cycles after the one before", output_count,
                           cycle - last_output_cycle));
          end
          if (xchg_out_data !== expected_outputs[output_count]) begin
            fail($sformatf("exchange output %0d (line %0d, position %0d) is %08h, expected %08h", output_count,
                           output_count / 128, output_count % 128, xchg_out_data, expected_outputs[output_count]));
          end
          last_output_cycle = cycle;
          output_count++;
        end
      end else if (xchg_out_valid !== 1'b0) begin
        fail($sformatf("xchg_out_valid is %b", xchg_out_valid));
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Exchange input: 2048 arrivals in consecutive cycles

  logic [31:0] arrival_words [2 * PASS_SAMPLES];
  bit arrivals_stop;
  bit arrivals_busy;

  task automatic feed_arrivals(input longint first_cycle, input int count);
    arrivals_busy = 1;
    while (cycle < first_cycle && !arrivals_stop) begin
      @(negedge core_clk);
    end
    for (int k = 0; k < count && !arrivals_stop; k++) begin
      xchg_in_valid = 1'b1;
      xchg_in_data = arrival_words[k];
      @(negedge core_clk);
    end
    xchg_in_valid = 1'b0;
    xchg_in_data = next_random();
    arrivals_busy = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Phase readout: beats against the model, at most one every eight cycles

  logic [63:0] expected_beats [READOUT_BEATS];
  bit beats_armed;
  int beat_count;
  longint last_beat_cycle;

  always @(negedge core_clk) begin
    if (reset_age == 0 && release_age > LOCAL_RESET_STAGES) begin
      if (phase_valid === 1'b1) begin
        if (!beats_armed || beat_count >= READOUT_BEATS) begin
          fail("phase_valid with no credit open");
        end else begin
          if (beat_count > 0 && cycle - last_beat_cycle < BEAT_SPACING) begin
            fail($sformatf("phase beat %0d only %0d cycles after the one before", beat_count, cycle - last_beat_cycle));
          end
          if (phase_data !== expected_beats[beat_count]) begin
            fail($sformatf("phase beat %0d (line %0d, beat %0d) is %016h, expected %016h", beat_count, beat_count / 16,
                           beat_count % 16, phase_data, expected_beats[beat_count]));
          end
          last_beat_cycle = cycle;
          beat_count++;
        end
      end else if (phase_valid !== 1'b0) begin
        fail($sformatf("phase_valid is %b", phase_valid));
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Drivers

  // hold the inputs idle, with random fields where a valid qualifies them
  task automatic idle_inputs();
    seq_start = 1'b0;
    seq_pass = 2'(next_random());
    seq_shift = 4'(next_random());
    seq_cold = 1'(next_random());
    seq_last = 1'(next_random());
    seq_tbuf = 1'(next_random());
    xchg_in_valid = 1'b0;
    xchg_in_data = next_random();
    load_valid = 1'b0;
    load_buf = 1'(next_random());
    load_data = {next_random(), next_random()};
    load_clear = 1'b0;
    phase_ready = 1'b0;
    phase_buf = 1'b0;
    bist_active = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'(next_random());
    bist_read = 1'(next_random());
    bist_addr = 8'(next_random());
    bist_invert = 1'(next_random());
    bist_checker = 1'(next_random());
    bist_clear = 1'b0;
    bist_inject = 1'b0;
    bist_inject_sel = 3'(next_random());
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // reset at the minimum length, then wait out the local stages
  task automatic reset_partition();
    arrivals_stop = 1;
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    arrivals_stop = 0;
    outputs_armed = 0;
    beats_armed = 0;
    expected_reports.delete();
    wait_cycles(LOCAL_RESET_STAGES);
  endtask

  // start a pass; the cycle of the pulse is cycle 0 of the pass
  task automatic start_pass(input logic [1:0] kind, input int shift, input bit cold, input bit last, input bit buffer,
                            output longint start_cycle);
    seq_start = 1'b1;
    seq_pass = kind;
    seq_shift = 4'(shift);
    seq_cold = cold;
    seq_last = last;
    seq_tbuf = buffer;
    start_cycle = cycle;
    @(negedge core_clk);
    seq_start = 1'b0;
    seq_pass = 2'(next_random());
    seq_shift = 4'(next_random());
    seq_cold = 1'(next_random());
    seq_last = 1'(next_random());
    seq_tbuf = 1'(next_random());
    if (last) begin
      note($sformatf("P%0d started, shift %0d, last of the sub-frame", kind + 1, shift));
    end else if (cold) begin
      note($sformatf("P%0d started, shift %0d, cold", kind + 1, shift));
    end else begin
      note($sformatf("P%0d started, shift %0d", kind + 1, shift));
    end
  endtask

  // Expect the pass's outputs and feed its arrivals as the exchange would. With two passes, the
  // second starts 2048 cycles after the first, so its outputs and arrivals follow on at once.
  task automatic expect_exchange(input longint start_cycle, input int passes = 1);
    output_count = 0;
    outputs_due = passes * PASS_SAMPLES;
    output_due_cycle = start_cycle + FIRST_OUTPUT_CYCLE + slot;
    outputs_armed = 1;
    fork
      feed_arrivals(start_cycle + FIRST_ARRIVAL_CYCLE, passes * PASS_SAMPLES);
    join_none
  endtask

  task automatic expect_report(input logic [1:0] kind, input int peak, input int saturated);
    report_t report;
    report.kind = kind;
    report.peak = peak;
    report.saturated = saturated;
    expected_reports.push_back(report);
  endtask

  task automatic wait_reports(input string what);
    longint limit;
    limit = cycle + 2 * PASS_LIMIT_CYCLES;
    while (expected_reports.size() > 0 && cycle < limit) begin
      @(negedge core_clk);
    end
    if (expected_reports.size() > 0) begin
      fail($sformatf("%s: %0d reports still missing", what, expected_reports.size()));
      expected_reports.delete();
    end
  endtask

  task automatic check_outputs_done(input string what);
    if (output_count != outputs_due) begin
      fail($sformatf("%s: %0d exchange outputs, expected %0d", what, output_count, outputs_due));
    end
    outputs_armed = 0;
  endtask

  // load words through the load port, with gaps
  task automatic load_buffer(input bit buffer, input logic [63:0] words [WORDS], input int count = WORDS);
    for (int word = 0; word < count; word++) begin
      while (next_random() % 4 == 0) begin
        load_valid = 1'b0;
        load_data = {next_random(), next_random()};
        @(negedge core_clk);
      end
      load_valid = 1'b1;
      load_buf = buffer;
      load_data = words[word];
      @(negedge core_clk);
    end
    load_valid = 1'b0;
    load_buf = 1'(next_random());
    load_data = {next_random(), next_random()};
    @(negedge core_clk);
  endtask

  // read a target buffer out against credits, never more than four open
  task automatic read_out(input bit buffer, input logic [63:0] beats [READOUT_BEATS], input string what,
                          input int count = READOUT_BEATS);
    int credits;
    longint limit;
    for (int i = 0; i < READOUT_BEATS; i++) begin
      expected_beats[i] = beats[i];
    end
    beat_count = 0;
    beats_armed = 1;
    phase_buf = buffer;
    credits = 0;
    limit = cycle + 20 * READOUT_BEATS * BEAT_SPACING;
    while (beat_count < count && cycle < limit) begin
      if (credits < count && credits - beat_count < MAX_CREDITS && next_random() % 3 != 0) begin
        phase_ready = 1'b1;
        credits++;
      end else begin
        phase_ready = 1'b0;
      end
      @(negedge core_clk);
    end
    phase_ready = 1'b0;
    wait_cycles(4 * BEAT_SPACING);
    if (beat_count != count) begin
      fail($sformatf("%s: %0d phase beats for %0d credits", what, beat_count, credits));
    end else begin
      note($sformatf("%s: %0d beats checked", what, beat_count));
    end
    beats_armed = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // BIST operations

  // bit i of a background at address a: i[0] ^ a[0] for the checkerboard, then inverted
  function automatic logic [63:0] background_word(input int code, input int address);
    logic [63:0] word;
    for (int i = 0; i < 64; i++) begin
      word[i] = ((code >> 1) & 1 & ((i ^ address) & 1)) != 0;
      word[i] = word[i] ^ ((code & 1) != 0);
    end
    return word;
  endfunction

  function automatic int code_at(input int code, input int address);
    return (code == FROM_FILE) ? int'(background_codes[address]) : code;
  endfunction

  task automatic bist_begin();
    bist_active = 1'b1;
    bist_clear = 1'b1;
    @(negedge core_clk);
    bist_clear = 1'b0;
  endtask

  task automatic bist_clear_flags();
    bist_clear = 1'b1;
    @(negedge core_clk);
    bist_clear = 1'b0;
    wait_cycles(FLAG_CYCLES);
    if (bist_fail !== 8'd0) begin
      fail($sformatf("bist_fail is %08b after bist_clear", bist_fail));
    end
  endtask

  task automatic bist_end();
    wait_cycles(FLAG_CYCLES);
    bist_active = 1'b0;
    bist_inject = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic bist_operation(input bit write, input int address, input int code);
    bist_valid = 1'b1;
    bist_write = write;
    bist_read = !write;
    bist_addr = 8'(address);
    bist_checker = (code & 2) != 0;
    bist_invert = (code & 1) != 0;
    @(negedge core_clk);
    bist_valid = 1'b0;
    bist_write = 1'(next_random());
    bist_read = 1'(next_random());
    bist_addr = 8'(next_random());
    bist_checker = 1'(next_random());
    bist_invert = 1'(next_random());
  endtask

  // one operation on every address from first to last in steps, with a gap now and then
  task automatic bist_sweep(input bit write, input int first, input int last, input int step, input int code);
    for (int address = first; address <= last; address += step) begin
      if (next_random() % 8 == 0) begin
        @(negedge core_clk);
      end
      bist_operation(write, address, code_at(code, address));
    end
  endtask

  task automatic check_flags(input logic [7:0] expected, input logic [7:0] mask, input string what);
    wait_cycles(FLAG_CYCLES);
    if ((bist_fail & mask) !== (expected & mask)) begin
      fail($sformatf("%s: bist_fail is %08b, expected %08b (bits %08b)", what, bist_fail, expected, mask));
    end
  endtask

  // flags of a read sweep on one address parity after a write of the whole range
  function automatic logic [7:0] parity_flags(input int written, input int read, input int parity);
    logic [7:0] flags;
    for (int m = 0; m < MACROS; m++) begin
      flags[m] = background_word(written, parity) != background_word(read, parity);
    end
    return flags;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // BIST run: backgrounds, address ranges, injection, and the BIST paths against the functional ones

  task automatic run_bist();
    logic [63:0] words [WORDS];
    logic [7:0] expected;
    longint operation_cycle;

    // Hold a pass start, a load beat and a credit through the reset and its two local stages.
    // None of them may be taken, which the monitors and the load check below would show.
    seq_start = 1'b1;
    seq_pass = PASS_P1;
    seq_cold = 1'b1;
    load_valid = 1'b1;
    load_buf = 1'b0;
    phase_ready = 1'b1;
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(LOCAL_RESET_STAGES);
    idle_inputs();

    // load buffer 0 at once, buffer 1 after load_clear
    for (int word = 0; word < WORDS; word++) begin
      words[word] = background_word(code_at(FROM_FILE, word), word);
    end
    load_buffer(0, words);
    load_buffer(1, words, 5);
    load_clear = 1'b1;
    @(negedge core_clk);
    load_clear = 1'b0;
    load_buffer(1, words);

    // read the loaded words through BIST
    bist_begin();
    bist_sweep(0, 0, WORDS - 1, 1, FROM_FILE);
    check_flags(8'h00, 8'h30, "loaded words read through BIST");
    bist_end();
    note("loaded words read back through BIST");

    // Write each background everywhere and read each on one address parity at a time. A fault in
    // the checkerboard of one parity is hidden when both parities fail together.
    bist_begin();
    for (int written = 0; written < 4; written++) begin
      bist_sweep(1, 0, WORDS - 1, 1, written);
      for (int read = 0; read < 4; read++) begin
        for (int parity = 0; parity < 2; parity++) begin
          bist_clear_flags();
          bist_sweep(0, parity, WORDS - 1, 2, read);
          check_flags(parity_flags(written, read, parity), '1,
                      $sformatf("background %0d read as %0d on parity %0d", written, read, parity));
        end
      end
    end
    note("backgrounds written and read on both parities");

    // check that writes and reads above a macro's depth are ignored
    bist_clear_flags();
    bist_sweep(1, 0, WORDS - 1, 1, ZEROS);
    bist_sweep(1, 64, WORDS - 1, 1, ONES);
    bist_sweep(0, 0, 63, 1, ZEROS);
    check_flags(8'h00, '1, "zeros under the writes above address 63");
    bist_sweep(0, 64, WORDS - 1, 1, ONES);
    check_flags(8'h00, '1, "ones above address 63");
    bist_sweep(1, 32, 63, 1, ONES);
    bist_sweep(0, 0, 31, 1, ZEROS);
    check_flags(8'h00, '1, "zeros under the writes above address 31");
    bist_sweep(0, 32, 63, 1, ZEROS);
    for (int m = 0; m < MACROS; m++) begin
      expected[m] = DEPTH[m] > 32;
    end
    check_flags(expected, '1, "zeros read over the ones at addresses 32 to 63");
    note("depths checked");

    // inject into each macro in turn
    for (int m = 0; m < MACROS; m++) begin
      bist_clear_flags();
      bist_inject_sel = 3'(m);
      bist_inject = 1'b1;
      bist_sweep(1, 0, 7, 1, CHECKER);
      bist_inject = 1'b0;
      bist_inject_sel = 3'(next_random());
      bist_sweep(0, 0, 7, 1, CHECKER);
      check_flags(8'(1) << m, '1, $sformatf("write with macro %0d injected", m));
    end
    note("injection fails the chosen macro alone");

    // time the flags after a failing read
    bist_clear_flags();
    bist_sweep(1, 0, 1, 1, ONES);
    wait_cycles(FLAG_CYCLES);
    operation_cycle = cycle;
    bist_operation(0, 1, CHECKER);
    while (cycle < operation_cycle + FLAG_CYCLES) begin
      @(negedge core_clk);
    end
    if (bist_fail !== 8'hFF) begin
      fail($sformatf("bist_fail is %08b four cycles after a failing read", bist_fail));
    end

    // With test_mode high the clock gates stay open, so the flags come within four cycles also
    // when bist_active falls in the cycle after the read.
    if (test_mode) begin
      bist_clear_flags();
      wait_cycles(FLAG_CYCLES);
      operation_cycle = cycle;
      bist_valid = 1'b1;
      bist_write = 1'b0;
      bist_read = 1'b1;
      bist_addr = 8'd0;
      bist_checker = 1'b1;
      bist_invert = 1'b0;
      @(negedge core_clk);
      bist_active = 1'b0;
      bist_valid = 1'b0;
      while (cycle < operation_cycle + FLAG_CYCLES) begin
        @(negedge core_clk);
      end
      if (bist_fail !== 8'hFF) begin
        fail($sformatf("bist_fail is %08b four cycles after a failing read that ended bist_active", bist_fail));
      end
    end
    note("flags checked four cycles after a failing read");

    // fill every macro and read both target buffers out
    bist_begin();
    bist_sweep(1, 0, WORDS - 1, 1, FROM_FILE);
    bist_end();
    read_out(0, bist_readout0, "target buffer 0 after the BIST fill");
    read_out(1, bist_readout1, "target buffer 1 after the BIST fill");

    // clear the flags by a reset
    bist_begin();
    bist_operation(0, 0, code_at(FROM_FILE, 0) ^ ONES);
    bist_end();
    if (bist_fail === 8'd0) begin
      fail("a failing read set no flag");
    end
    reset_partition();
    wait_cycles(FLAG_CYCLES);
    if (bist_fail !== 8'd0) begin
      fail($sformatf("bist_fail is %08b after a reset", bist_fail));
    end
    note("reset clears the flags");
    run_cold_p1();
  endtask

  // cold P1 against the model's field of this slot, with random arrivals
  task automatic run_cold_p1();
    longint start_cycle;
    for (int k = 0; k < PASS_SAMPLES; k++) begin
      expected_outputs[k] = cold_outputs[slot * PASS_SAMPLES + k];
      arrival_words[k] = next_random();
    end
    start_pass(PASS_P1, cold_shift[slot], 1, 0, 1'(next_random()), start_cycle);
    expect_exchange(start_cycle);
    expect_report(PASS_P1, cold_peak[slot], cold_saturated[slot]);
    wait_reports("cold P1");
    check_outputs_done("cold P1");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Datapath run: passes on full-scale fields against the model, a pass under BIST, a reset mid-pass

  task automatic run_datapath();
    longint start_cycle;
    longint p2_cycle;
    bit next_buffer;

    reset_partition();
    idle_inputs();
    wait_cycles(8);

    // Zero every macro and leave zero on every read port, then set bit 0 of each delay-64 word
    // with the injection.
    bist_begin();
    bist_sweep(1, 0, WORDS - 1, 1, ZEROS);
    bist_sweep(0, 0, 1, 1, ZEROS);
    check_flags(8'h00, '1, "zeros read back");
    bist_inject_sel = 3'(DELAY64_MACRO);
    bist_inject = 1'b1;
    bist_sweep(1, 0, 63, 1, ZEROS);
    bist_inject = 1'b0;
    wait_cycles(FLUSH_CYCLES);

    // Functional accesses are blocked under bist_active, so a P3 sees only the zeros left on the
    // read ports and sends zeros. A functional read of the delay-64 macro would show its bit 0.
    for (int k = 0; k < PASS_SAMPLES; k++) begin
      expected_outputs[k] = 32'd0;
      arrival_words[k] = next_random();
    end
    start_pass(PASS_P3, 0, 0, 0, 0, start_cycle);
    expect_exchange(start_cycle);
    expect_report(PASS_P3, 22, 0);
    wait_reports("P3 under bist_active");
    check_outputs_done("P3 under bist_active");
    bist_end();

    // fill every macro and load the target
    bist_begin();
    bist_sweep(1, 0, WORDS - 1, 1, FROM_FILE);
    bist_end();
    load_buffer(1'(case_buffer), target_words);
    note("macros filled by BIST and the target loaded");

    // P1 on the BIST fill, with the row field arriving for P2
    for (int k = 0; k < PASS_SAMPLES; k++) begin
      expected_outputs[k] = p1_outputs[k];
      arrival_words[k] = row_arrivals[k];
    end
    start_pass(2'(case_kind[0]), case_shift[0], 0, 0, 1'(case_buffer), start_cycle);
    expect_exchange(start_cycle);
    expect_report(2'(case_kind[0]), case_peak[0], case_saturated[0]);
    wait_reports("P1");
    check_outputs_done("P1");
    wait_cycles(REPORT_CYCLES);

    // P2, then P3 exactly 2048 cycles later with the column field arriving for P4. seq_last acts
    // with P4 alone, so every P2 sets it and must still leave its target buffer as loaded.
    start_pass(2'(case_kind[1]), case_shift[1], 0, 1, 1'(case_buffer), p2_cycle);
    expect_report(2'(case_kind[1]), case_peak[1], case_saturated[1]);
    while (cycle < p2_cycle + PASS_SAMPLES) begin
      @(negedge core_clk);
    end
    for (int k = 0; k < PASS_SAMPLES; k++) begin
      expected_outputs[k] = p3_outputs[k];
      arrival_words[k] = column_arrivals[k];
    end
    start_pass(2'(case_kind[2]), case_shift[2], 0, 0, 1'(case_buffer), start_cycle);
    expect_exchange(start_cycle);
    expect_report(2'(case_kind[2]), case_peak[2], case_saturated[2]);
    wait_reports("P2 and P3");
    check_outputs_done("P3");
    wait_cycles(REPORT_CYCLES);

    // P4 as the last pass of the sub-frame, then the phase readout
    start_pass(2'(case_kind[3]), case_shift[3], 0, 1, 1'(case_buffer), start_cycle);
    expect_report(2'(case_kind[3]), case_peak[3], case_saturated[3]);
    wait_reports("P4");
    read_out(1'(case_buffer), phase_words, "phases of the last P4");

    // Reset in the middle of a P1, then run it again in the first cycle out of reset. The macros
    // keep buffer A through the reset, so the model's outputs still hold.
    for (int k = 0; k < PASS_SAMPLES; k++) begin
      expected_outputs[k] = panel_outputs[k];
      arrival_words[k] = row_arrivals[k];
    end
    start_pass(2'(case_kind[4]), case_shift[4], 0, 0, 1'(case_buffer), start_cycle);
    expect_exchange(start_cycle);
    expect_report(2'(case_kind[4]), case_peak[4], case_saturated[4]);

    // Leave the readout and load counters part way before the reset. The reset returns both to
    // 0, which the full load and readout after it show.
    next_buffer = !case_buffer;
    read_out(1'(case_buffer), phase_words, "phases before the reset", PARTIAL_BEATS);
    load_buffer(next_buffer, target_words, PARTIAL_WORDS);
    while (cycle < start_cycle + FIRST_ARRIVAL_CYCLE + PASS_SAMPLES / 2) begin
      @(negedge core_clk);
    end
    note($sformatf("reset after %0d exchange outputs", output_count));
    reset_partition();
    while (arrivals_busy) begin
      @(negedge core_clk);
    end
    start_pass(2'(case_kind[4]), case_shift[4], 0, 0, 1'(case_buffer), start_cycle);
    expect_exchange(start_cycle);
    expect_report(2'(case_kind[4]), case_peak[4], case_saturated[4]);
    wait_reports("P1 after the reset");
    check_outputs_done("P1 after the reset");
    wait_cycles(REPORT_CYCLES);

    // load the target into the other buffer
    load_buffer(next_buffer, target_words);
    note($sformatf("target loaded into buffer %0d after the reset", next_buffer));

    // Reset in the middle of a P2's amplitude reads, then run it again in the first cycle out of
    // reset. P2 reads buffer B, which the P1 above wrote, and the same target from the other
    // buffer, so P3 gives the model's outputs again.
    start_pass(2'(case_kind[1]), case_shift[1], 0, 1, next_buffer, p2_cycle);
    expect_report(2'(case_kind[1]), case_peak[1], case_saturated[1]);
    while (cycle < p2_cycle + FIRST_OUTPUT_CYCLE + PASS_SAMPLES / 2) begin
      @(negedge core_clk);
    end
    note("reset in the middle of P2");
    reset_partition();
    start_pass(2'(case_kind[1]), case_shift[1], 0, 1, next_buffer, p2_cycle);
    expect_report(2'(case_kind[1]), case_peak[1], case_saturated[1]);
    while (cycle < p2_cycle + PASS_SAMPLES) begin
      @(negedge core_clk);
    end
    for (int k = 0; k < PASS_SAMPLES; k++) begin
      expected_outputs[k] = p3_outputs[k];
      arrival_words[k] = column_arrivals[k];
    end
    start_pass(2'(case_kind[2]), case_shift[2], 0, 0, next_buffer, start_cycle);
    expect_exchange(start_cycle, 2);
    expect_report(2'(case_kind[2]), case_peak[2], case_saturated[2]);

    // Start a cold P1 as soon as P3's reads end. Its samples enter the FFT before P3 reports, and
    // P3's report must still name P3.
    for (int k = 0; k < PASS_SAMPLES; k++) begin
      expected_outputs[PASS_SAMPLES + k] = cold_outputs[slot * PASS_SAMPLES + k];
      arrival_words[PASS_SAMPLES + k] = next_random();
    end
    while (cycle < start_cycle + PASS_SAMPLES) begin
      @(negedge core_clk);
    end
    start_pass(PASS_P1, cold_shift[slot], 1, 0, 1'(next_random()), start_cycle);
    expect_report(PASS_P1, cold_peak[slot], cold_saturated[slot]);
    wait_reports($sformatf("P2, P3 and cold P1 on target buffer %0d", next_buffer));
    check_outputs_done($sformatf("P3 and cold P1 on target buffer %0d", next_buffer));

    // read the phases again from beat 0
    read_out(1'(case_buffer), phase_words, "phases after the resets");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  initial begin
    int mode;
    errors = 0;
    finished = 0;
    cycle = 0;
    reset_age = 0;
    release_age = 0;
    output_count = 0;
    outputs_due = 0;
    beat_count = 0;
    outputs_armed = 0;
    beats_armed = 0;
    arrivals_stop = 0;
    arrivals_busy = 0;
    random_state = 32'h2545_F491;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "datapath";
    end
    if (!$value$plusargs("slot=%d", slot)) begin
      slot = 0;
    end
    if (!$value$plusargs("test_mode=%d", mode)) begin
      mode = 0;
    end
    test_mode = mode != 0;
    slot_id = 3'(slot);
    scan_en = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'b0;
    idle_inputs();
    $display("run %s, slot %0d, test_mode %0d, clock %0.3f ns", test_name, slot, test_mode, period_ns);
    read_case();

    @(negedge core_clk);
    if (test_name == "bist") begin
      run_bist();
    end else if (test_name == "datapath") begin
      run_datapath();
    end else begin
      fail($sformatf("no run named %s", test_name));
    end
    wait_cycles(8);
    finish_bench();
  end

endmodule
