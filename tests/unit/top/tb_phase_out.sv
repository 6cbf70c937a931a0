// Phase output harness

`timescale 1ns / 1ps

module tb_phase_out;
  import cgh_pkg::*;

  localparam int TILE_BEATS = 2048;
  localparam int SLOT_BEATS = 256;
  localparam int READ_CYCLES = 8;
  localparam int SLOT_LATENCY = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_ready = 1'b0;
  logic        read_pending = 1'b0;
  logic        read_pointer = 1'b0;
  logic        credit_valid;
  logic [2:0]  credit_slot;
  logic        phase_buf;
  logic        collect_valid;
  logic [63:0] collect_data;
  logic        phase_valid;
  logic        phase_ready = 1'b0;
  logic [63:0] phase_data;
  logic        phase_last;
  logic        tile_sent;

  int cycle = 0;
  int errors = 0;
  int stall_percent = 0;

  cgh_phase_out dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .read_pending(read_pending),
    .read_pointer(read_pointer),
    .credit_valid(credit_valid),
    .credit_slot(credit_slot),
    .phase_buf(phase_buf),
    .collect_valid(collect_valid),
    .collect_data(collect_data),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase_data(phase_data),
    .phase_last(phase_last),
    .tile_sent(tile_sent)
  );

  always #0.4715 clk = ~clk;

  // spine down to the slots, slot port register included
  logic       credit_pipe [SPINE_DEPTH + 1];
  logic [2:0] slot_pipe [SPINE_DEPTH + 1];
  logic       buf_pipe [SPINE_DEPTH + 1];

  always @(posedge clk) begin
    credit_pipe[0] <= rst_n && credit_valid;
    slot_pipe[0] <= credit_slot;
    buf_pipe[0] <= phase_buf;
    for (int i = 1; i <= SPINE_DEPTH; i++) begin
      credit_pipe[i] <= credit_pipe[i - 1];
      slot_pipe[i] <= slot_pipe[i - 1];
      buf_pipe[i] <= buf_pipe[i - 1];
    end
  end

  // Each slot model reads a beat in eight cycles against a credit, as the
  // partition does, and sends it a few cycles later.
  int          credits [SLOTS];
  int          credits_total [SLOTS];
  int          next_beat [SLOTS];
  int          busy_count [SLOTS];
  logic        slot_valid [SLOTS][SLOT_LATENCY];
  logic [63:0] slot_data [SLOTS][SLOT_LATENCY];
  logic        slot_out_valid [SLOTS];
  logic [63:0] slot_out_data [SLOTS];

  always @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      logic got_credit;
      logic finish;
      got_credit = credit_pipe[SPINE_DEPTH] && slot_pipe[SPINE_DEPTH] == 3'(p);
      if (got_credit) begin
        credits_total[p]++;
        if (credits_total[p] > SLOT_BEATS) begin
          if (errors < 5) $display("tb_phase_out: slot %0d got credit %0d in one tile", p, credits_total[p]);
          errors++;
        end
      end
      finish = busy_count[p] == 1;
      slot_valid[p][0] <= finish;
      slot_data[p][0] <= {buf_pipe[SPINE_DEPTH] ? 8'hB1 : 8'hB0, 8'(p), 16'(next_beat[p]), 32'(cycle)};
      if (finish) begin
        next_beat[p]++;
      end
      if (busy_count[p] > 0) begin
        busy_count[p]--;
      end
      if ((busy_count[p] == 0 || finish) && credits[p] + int'(got_credit) > 0) begin
        credits[p] = credits[p] + int'(got_credit) - 1;
        busy_count[p] = READ_CYCLES;
      end else begin
        credits[p] += int'(got_credit);
      end
      for (int i = 1; i < SLOT_LATENCY; i++) begin
        slot_valid[p][i] <= rst_n && slot_valid[p][i - 1];
        slot_data[p][i] <= slot_data[p][i - 1];
      end
      slot_out_valid[p] <= rst_n && slot_valid[p][SLOT_LATENCY - 1];
      slot_out_data[p] <= slot_data[p][SLOT_LATENCY - 1];
    end
  end

  // spine up to the centre, merging the slots
  logic        up_valid [SPINE_DEPTH];
  logic [63:0] up_data [SPINE_DEPTH];

  always @(posedge clk) begin
    logic        merged_valid;
    logic [63:0] merged_data;
    merged_valid = 1'b0;
    merged_data = '0;
    for (int p = 0; p < SLOTS; p++) begin
      if (slot_out_valid[p]) begin
        if (merged_valid) begin
          $display("tb_phase_out: two slots send in one cycle");
          errors++;
        end
        merged_valid = 1'b1;
        merged_data = slot_out_data[p];
      end
    end
    up_valid[0] <= merged_valid;
    up_data[0] <= merged_data;
    for (int i = 1; i < SPINE_DEPTH; i++) begin
      up_valid[i] <= up_valid[i - 1];
      up_data[i] <= up_data[i - 1];
    end
  end

  assign collect_valid = up_valid[SPINE_DEPTH - 1];
  assign collect_data = up_data[SPINE_DEPTH - 1];

  // stream sink with random stalls
  int   received = 0;
  int   tiles_sent = 0;
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (held_valid && !(phase_valid && phase_data === held_data && phase_last === held_last)) begin
        if (errors < 5) $display("tb_phase_out: beat changed while stalled at cycle %0d", cycle);
        errors++;
      end
      if (phase_valid && phase_ready) begin
        int slot;
        int index;
        slot = int'(phase_data[55:48]);
        index = int'(phase_data[47:32]);
        if (slot != received / SLOT_BEATS || index != received % SLOT_BEATS || phase_data[63:56] !== {7'h58, read_pointer}) begin
          if (errors < 5) $display("tb_phase_out: beat %0d came from slot %0d beat %0d, buffer code %h", received, slot, index, phase_data[63:56]);
          errors++;
        end
        if (phase_last !== (received == TILE_BEATS - 1)) begin
          if (errors < 5) $display("tb_phase_out: last %b on beat %0d", phase_last, received);
          errors++;
        end
        received++;
      end
      held_valid <= phase_valid && !phase_ready;
      held_data <= phase_data;
      held_last <= phase_last;
      phase_ready <= ($urandom % 100) >= stall_percent;
      if (dut.fill > 4) begin
        if (errors < 5) $display("tb_phase_out: FIFO holds %0d beats", dut.fill);
        errors++;
      end
      if (tile_sent) begin
        tiles_sent++;
      end
    end
  end

  // forget the slots' readout state, as their reset does
  task automatic reset_slots();
    received = 0;
    for (int p = 0; p < SLOTS; p++) begin
      credits[p] = 0;
      credits_total[p] = 0;
      next_beat[p] = 0;
      busy_count[p] = 0;
    end
  endtask

  // the sequencer frees the buffer a cycle after the tile has left
  task automatic send_tile(input logic pointer, input int stalls);
    int start;
    int limit;
    stall_percent = stalls;
    read_pointer <= pointer;
    read_pending <= 1'b1;
    received = 0;
    for (int p = 0; p < SLOTS; p++) begin
      credits_total[p] = 0;
      next_beat[p] = 0;
    end
    start = cycle;
    limit = cycle + 200000;
    while (!tile_sent && cycle < limit) begin
      @(posedge clk);
    end
    @(posedge clk);
    read_pending <= 1'b0;
    if (received != TILE_BEATS) begin
      $display("tb_phase_out: tile ended after %0d beats", received);
      errors++;
    end
    $display("tb_phase_out: tile from buffer %0d with %0d%% stalls took %0d cycles", pointer, stalls, cycle - start);
    repeat (20) @(posedge clk);
  endtask

  initial begin
    for (int p = 0; p < SLOTS; p++) begin
      credits[p] = 0;
      busy_count[p] = 0;
      for (int i = 0; i < SLOT_LATENCY; i++) begin
        slot_valid[p][i] = 1'b0;
      end
    end
    for (int i = 0; i <= SPINE_DEPTH; i++) begin
      credit_pipe[i] = 1'b0;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    core_ready <= 1'b1;

    send_tile(1'b0, 0);
    send_tile(1'b1, 30);
    send_tile(1'b0, 90);

    // core reset in mid-tile, then a whole tile again
    reset_slots();
    read_pointer <= 1'b1;
    read_pending <= 1'b1;
    stall_percent = 10;
    repeat (3000) @(posedge clk);
    rst_n <= 1'b0;
    core_ready <= 1'b0;
    read_pending <= 1'b0;
    repeat (16) @(posedge clk);
    if (phase_valid !== 1'b0) begin
      $display("tb_phase_out: phase_valid high in reset");
      errors++;
    end
    reset_slots();
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    core_ready <= 1'b1;
    $display("tb_phase_out: core reset in mid-tile done");
    send_tile(1'b1, 50);

    if (tiles_sent != 4) begin
      $display("tb_phase_out: %0d tile_sent pulses for 4 tiles", tiles_sent);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_phase_out");
    end else begin
      $display("FAIL tb_phase_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
