// Target input harness

`timescale 1ns / 1ps

module tb_target_in;

  localparam int TILE_BEATS = 2048;
  localparam logic [1:0] BUFFER_EMPTY = 2'd0;
  localparam logic [1:0] BUFFER_TARGET = 2'd1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_ready = 1'b0;
  logic        target_valid = 1'b0;
  logic        target_ready;
  logic [63:0] target_data = '0;
  logic        target_last = 1'b0;
  logic        load_pointer;
  logic        load_empty;
  logic        bist_busy = 1'b0;
  logic        bist_end = 1'b0;
  logic        load_valid;
  logic [2:0]  load_slot;
  logic        load_buf;
  logic [63:0] load_data;
  logic        load_clear;
  logic        target_done;
  logic        target_error;
  logic [31:0] target_errors;
  logic [7:0]  target_or0;
  logic [7:0]  target_or1;

  int errors = 0;
  int cycle = 0;
  int gap_percent = 30;

  cgh_target_in dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .target_valid(target_valid),
    .target_ready(target_ready),
    .target_data(target_data),
    .target_last(target_last),
    .load_pointer(load_pointer),
    .load_empty(load_empty),
    .bist_busy(bist_busy),
    .bist_end(bist_end),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_buf(load_buf),
    .load_data(load_data),
    .load_clear(load_clear),
    .target_done(target_done),
    .target_error(target_error),
    .target_errors(target_errors),
    .target_or0(target_or0),
    .target_or1(target_or1)
  );

  always #0.4715 clk = ~clk;

  // buffer states as the sequencer keeps them
  logic [1:0] state [2];
  logic       free_request [2];

  always @(posedge clk) begin
    if (!rst_n || bist_end) begin
      state[0] <= BUFFER_EMPTY;
      state[1] <= BUFFER_EMPTY;
      load_pointer <= 1'b0;
    end else begin
      if (target_done) begin
        state[load_pointer] <= BUFFER_TARGET;
        load_pointer <= !load_pointer;
      end
      for (int b = 0; b < 2; b++) begin
        if (free_request[b]) begin
          state[b] <= BUFFER_EMPTY;
        end
      end
    end
  end

  assign load_empty = state[load_pointer] == BUFFER_EMPTY;

  // reference of the discard rules, run on every accepted beat
  int         model_beat = 0;
  logic       model_dropping = 1'b0;
  logic       model_pointer = 1'b0;
  int         model_errors = 0;
  int         model_targets = 0;
  logic [67:0] expected [$];
  logic [7:0]  model_or = '0;
  logic [7:0]  model_target_or [2] = '{8'd0, 8'd0};

  function automatic logic [7:0] amplitude_or(input logic [63:0] data);
    logic [7:0] result = '0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      result |= data[8 * pixel +: 8];
    end
    return result;
  endfunction

  function automatic void model_accept(input logic [63:0] data, input logic last);
    if (model_dropping) begin
      if (last) begin
        model_dropping = 1'b0;
      end
    end else if (last != (model_beat == TILE_BEATS - 1)) begin
      expected.push_back({1'b1, 3'b0, 64'b0});
      model_errors++;
      model_dropping = !last;
      model_beat = 0;
    end else begin
      expected.push_back({1'b0, 3'(model_beat / 2 % 8), data});
      model_or = (model_beat == 0) ? amplitude_or(data) : (model_or | amplitude_or(data));
      if (last) begin
        model_target_or[model_buffer_of(data)] = model_or;
        model_beat = 0;
        model_targets++;
      end else begin
        model_beat++;
      end
    end
  endfunction

  function automatic void model_clear();
    model_beat = 0;
    model_dropping = 1'b0;
  endfunction

  // source: a queue of beats, offered with random gaps
  logic [64:0] source_queue [$];
  int          accepted = 0;
  int          loaded = 0;
  int          or_checks = 0;

  // ready is registered, so it follows reset and BIST one cycle later
  logic allowed_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    allowed_before <= rst_n && core_ready && !bist_busy;

    // accepted beat
    if (target_valid && target_ready) begin
      model_accept(target_data, target_last);
      void'(source_queue.pop_front());
      accepted++;
    end

    // what the load bus shows
    if (load_valid || load_clear) begin
      logic [67:0] seen;
      seen = load_clear ? {1'b1, 3'b0, 64'b0} : {1'b0, load_slot, load_data};
      if (load_valid && load_clear) begin
        $display("tb_target_in: load and clear in one cycle");
        errors++;
      end
      if (expected.size() == 0 && !bist_end) begin
        if (errors < 5) $display("tb_target_in: unexpected load bus word %h at cycle %0d", seen, cycle);
        errors++;
      end else if (expected.size() != 0 && seen != expected[0]) begin
        if (errors < 5) $display("tb_target_in: load bus word %h, expected %h at cycle %0d", seen, expected[0], cycle);
        errors++;
        void'(expected.pop_front());
      end else if (expected.size() != 0) begin
        void'(expected.pop_front());
      end
      if (load_valid) begin
        if (load_buf !== model_buffer_of(load_data)) begin
          if (errors < 5) $display("tb_target_in: beat %h to buffer %b", load_data, load_buf);
          errors++;
        end
        loaded++;
      end
    end

    // each finished target leaves the OR of its amplitudes for its buffer
    if (target_done) begin
      if ((load_pointer ? target_or1 : target_or0) !== model_target_or[load_pointer]) begin
        $display("tb_target_in: amplitude OR %h for buffer %b, expected %h at cycle %0d",
                 load_pointer ? target_or1 : target_or0, load_pointer, model_target_or[load_pointer], cycle);
        errors++;
      end
      or_checks++;
    end

    // ready must be low in reset, while core is not ready and during BIST
    if (!allowed_before && target_ready) begin
      $display("tb_target_in: target_ready high at cycle %0d in reset or BIST", cycle);
      errors++;
    end

    // offer the next beat, holding an offered one until it is taken
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else if (!(target_valid && !target_ready)) begin
      logic [64:0] next;
      if (source_queue.size() != 0 && ($urandom % 100) >= gap_percent) begin
        next = source_queue[0];
        target_valid <= 1'b1;
        target_data <= next[63:0];
        target_last <= next[64];
      end else begin
        target_valid <= 1'b0;
        target_data <= {$urandom, $urandom};
        target_last <= 1'($urandom);
      end
    end
  end

  // Beats carry their target's buffer in bits 63:62 so the check can see it.
  function automatic logic model_buffer_of(input logic [63:0] data);
    return data[62];
  endfunction

  // queue a target of some beats; last on the given beat, or none
  task automatic queue_target(input int id, input int beats, input int last_at, input logic buffer);
    for (int k = 0; k < beats; k++) begin
      source_queue.push_back({1'(k == last_at), 1'b1, buffer, 6'(id), 24'(k), 32'(k * 7 + id)});
    end
  endtask

  // queue a dark target for buffer 0 with one pixel at the given amplitude,
  // so that its amplitude OR is that pixel alone
  task automatic queue_dim_target(input logic [7:0] amplitude);
    for (int k = 0; k < TILE_BEATS; k++) begin
      source_queue.push_back({1'(k == TILE_BEATS - 1), 64'(k == 80 ? {amplitude, 24'd0} : 0)});
    end
  endtask

  task automatic wait_idle(input int limit);
    int stop;
    stop = cycle + limit;
    while ((source_queue.size() != 0 || target_valid) && cycle < stop) begin
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
    if (source_queue.size() != 0) begin
      $display("tb_target_in: %0d beats still queued at cycle %0d", source_queue.size(), cycle);
      errors++;
    end
  endtask

  task automatic free(input int buffer);
    free_request[buffer] <= 1'b1;
    @(posedge clk);
    free_request[buffer] <= 1'b0;
  endtask

  task automatic expect_state(input logic [1:0] want0, input logic [1:0] want1, input string step);
    if (state[0] !== want0 || state[1] !== want1 || expected.size() != 0) begin
      $display("tb_target_in: after %s buffers are %0d %0d, %0d load words missing", step, state[0], state[1], expected.size());
      errors++;
    end else begin
      $display("tb_target_in: %s done, %0d beats loaded, %0d targets discarded", step, loaded, target_errors);
    end
  endtask

  initial begin
    free_request[0] = 1'b0;
    free_request[1] = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    core_ready <= 1'b1;

    // two good targets fill both buffers
    queue_target(1, TILE_BEATS, TILE_BEATS - 1, 1'b0);
    queue_target(2, TILE_BEATS, TILE_BEATS - 1, 1'b1);
    wait_idle(20000);
    expect_state(BUFFER_TARGET, BUFFER_TARGET, "two targets");

    // a third waits until buffer 0 is free again
    queue_target(3, TILE_BEATS, TILE_BEATS - 1, 1'b0);
    repeat (500) @(posedge clk);
    if (accepted > 2 * TILE_BEATS + 2) begin
      $display("tb_target_in: %0d beats taken with both buffers full", accepted - 2 * TILE_BEATS);
      errors++;
    end
    free(0);
    wait_idle(20000);
    expect_state(BUFFER_TARGET, BUFFER_TARGET, "third target after a free buffer");

    // last too early, then a good target
    free(1);
    gap_percent = 0;
    queue_target(4, 6, 5, 1'b1);
    queue_target(5, TILE_BEATS, TILE_BEATS - 1, 1'b1);
    wait_idle(20000);
    expect_state(BUFFER_TARGET, BUFFER_TARGET, "early last");

    // no last on beat 2047: drop up to the next last, then a good target
    free(0);
    gap_percent = 50;
    queue_target(6, TILE_BEATS + 100, TILE_BEATS + 99, 1'b0);
    queue_target(7, TILE_BEATS, TILE_BEATS - 1, 1'b0);
    wait_idle(30000);
    expect_state(BUFFER_TARGET, BUFFER_TARGET, "missing last");

    // core reset in mid-target; the source starts again
    free(1);
    gap_percent = 10;
    queue_target(8, 1000, -1, 1'b1);
    repeat (600) @(posedge clk);
    rst_n <= 1'b0;
    core_ready <= 1'b0;
    repeat (16) @(posedge clk);
    source_queue.delete();
    expected.delete();
    model_clear();
    model_errors = 0;
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    core_ready <= 1'b1;
    queue_target(9, TILE_BEATS, TILE_BEATS - 1, 1'b0);
    wait_idle(20000);
    expect_state(BUFFER_TARGET, BUFFER_EMPTY, "core reset in mid-target");

    // BIST run in mid-target discards it
    queue_target(10, 700, -1, 1'b1);
    wait_idle(5000);
    bist_busy <= 1'b1;
    repeat (50) @(posedge clk);
    bist_busy <= 1'b0;
    bist_end <= 1'b1;
    @(posedge clk);
    bist_end <= 1'b0;
    model_clear();
    @(posedge clk);
    queue_target(11, TILE_BEATS, TILE_BEATS - 1, 1'b0);
    wait_idle(20000);
    expect_state(BUFFER_TARGET, BUFFER_EMPTY, "BIST in mid-target");

    // a dim target after a bright one keeps its own amplitude OR
    queue_target(12, TILE_BEATS, TILE_BEATS - 1, 1'b1);
    wait_idle(20000);
    free(0);
    queue_dim_target(8'h03);
    wait_idle(20000);
    expect_state(BUFFER_TARGET, BUFFER_TARGET, "dim target after a bright one");
    if (target_or0 !== 8'h03) begin
      $display("tb_target_in: dim target's amplitude OR %h, expected 03", target_or0);
      errors++;
    end

    if (target_errors != 32'(model_errors)) begin
      $display("tb_target_in: TARGET_ERRORS %0d, expected %0d", target_errors, model_errors);
      errors++;
    end
    if (or_checks == 0) begin
      $display("tb_target_in: no finished target, amplitude OR not checked");
      errors++;
    end else begin
      $display("tb_target_in: amplitude OR checked at %0d finished targets", or_checks);
    end
    if (errors == 0) begin
      $display("PASS tb_target_in");
    end else begin
      $display("FAIL tb_target_in: %0d errors", errors);
    end
    $finish;
  end

endmodule
