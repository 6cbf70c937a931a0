// Pass sequencer

module cgh_sequencer
  import cgh_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_ready,

  // command levels from the register file
  input  logic             run,
  input  logic             warm,
  input  logic [7:0]       iterations,

  // pass reports from the slots
  input  logic [SLOTS-1:0] stat_done,
  input  logic [1:0]       stat_pass [SLOTS],
  input  logic [4:0]       stat_peak [SLOTS],
  input  logic [11:0]      stat_sat [SLOTS],

  // pass command to the slots
  output logic             seq_start,
  output logic [1:0]       seq_pass,
  output logic [3:0]       seq_shift,
  output logic             seq_cold,
  output logic             seq_last,
  output logic             seq_tbuf,

  // target buffers
  input  logic             target_done,
  input  logic [7:0]       target_or0,
  input  logic [7:0]       target_or1,
  input  logic             tile_sent,
  output logic             load_pointer,
  output logic             load_empty,
  output logic             read_pointer,
  output logic             read_pending,
  output logic [1:0]       buffer_state0,
  output logic [1:0]       buffer_state1,

  // memory test
  input  logic             bist_busy,
  input  logic             bist_pending,
  input  logic             bist_start,
  input  logic             bist_end,
  output logic             bist_allowed,

  // status and events
  output logic             busy,
  output logic             field_valid,
  output logic [31:0]      subframe_count,
  output logic [31:0]      sat_count,
  output logic [15:0]      iteration_cycles,
  output logic             subframe_done
);

  localparam logic [1:0] BUFFER_EMPTY = 2'd0;
  localparam logic [1:0] BUFFER_TARGET = 2'd1;
  localparam logic [1:0] BUFFER_PHASES = 2'd2;

  localparam logic [4:0] PEAK_ZERO = 5'd22;
  localparam int PASS_CYCLES = POINTS * LINES;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ROW_FORWARD,
    STATE_COLUMN_FORWARD,
    STATE_COLUMN_INVERSE,
    STATE_ROW_INVERSE,
    STATE_FINISH
  } state_t;

  state_t      state;
  logic        run_core;
  logic [1:0]  buffer_state [2];
  logic        subframe_pointer;
  logic [7:0]  remaining;
  logic        first_iteration;
  logic [11:0] pass_timer;
  logic [15:0] iteration_timer;
  logic        zero_peak_seen;
  logic [31:0] sat_total;
  logic [4:0]  peak_minimum [4];

  logic        start_first;
  logic        start_column_forward;
  logic        start_column_inverse;
  logic        start_row_inverse;
  logic        start_next_row_forward;
  logic        finish_now;
  logic        start_any;
  logic [1:0]  start_pass;

  // report collection
  logic [SLOTS-1:0] done_mask [4];
  logic [SLOTS-1:0] done_merged [4];
  logic [3:0]       pass_complete;
  logic [2:0]       complete_delay;
  logic [1:0]       complete_pass [3];
  logic [4:0]       first_peak [4];
  logic [12:0]      first_sat [4];
  logic [4:0]       second_peak [2];
  logic [13:0]      second_sat [2];
  logic [4:0]       cycle_peak;
  logic [14:0]      cycle_sat;
  logic [4:0]       running_peak;
  logic             report_valid;
  logic [1:0]       report_pass;
  logic [4:0]       report_peak;
  logic [32:0]      sat_sum;

  // shift choice
  logic [3:0]        shift_of [4];
  logic signed [4:0] drop_row;
  logic signed [4:0] drop_column;
  logic signed [6:0] shift_wanted;
  logic              shift_first;
  logic [3:0]        shift_next;
  logic [7:0]        target_or;
  logic [3:0]        target_bits;
  logic [3:0]        shift_target;

  function automatic logic [4:0] minimum(input logic [4:0] first, input logic [4:0] second);
    return (first < second) ? first : second;
  endfunction

  function automatic logic [3:0] clamp_shift(input logic signed [6:0] value);
    if (value < 0) begin
      return 4'd0;
    end
    if (value > 7'sd8) begin
      return 4'd8;
    end
    return 4'(value);
  endfunction

  // mark each slot's report by pass kind
  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        done_merged[kind][slot] = done_mask[kind][slot] || (stat_done[slot] && stat_pass[slot] == 2'(kind));
      end
      pass_complete[kind] = &done_merged[kind];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int kind = 0; kind < 4; kind++) begin
        done_mask[kind] <= '0;
      end
      complete_delay <= '0;
    end else begin
      for (int kind = 0; kind < 4; kind++) begin
        done_mask[kind] <= pass_complete[kind] ? '0 : done_merged[kind];
      end
      complete_delay <= {complete_delay[1:0], |pass_complete};
    end
  end

  always_ff @(posedge clk) begin
    complete_pass[0] <= pass_complete[3] ? 2'd3 : pass_complete[2] ? 2'd2 : pass_complete[1] ? 2'd1 : 2'd0;
    complete_pass[1] <= complete_pass[0];
    complete_pass[2] <= complete_pass[1];
  end

  // Reduce each cycle's reports to the least peak and the sum of
  // saturations. Passes of different kinds report at least a pass length
  // apart, so the running figures need no separation by kind.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      first_peak[pair] <= minimum(stat_done[2 * pair] ? stat_peak[2 * pair] : 5'h1F,
                                  stat_done[2 * pair + 1] ? stat_peak[2 * pair + 1] : 5'h1F);
      first_sat[pair] <= (stat_done[2 * pair] ? 13'(stat_sat[2 * pair]) : 13'd0)
                       + (stat_done[2 * pair + 1] ? 13'(stat_sat[2 * pair + 1]) : 13'd0);
    end

    for (int pair = 0; pair < 2; pair++) begin
      second_peak[pair] <= minimum(first_peak[2 * pair], first_peak[2 * pair + 1]);
      second_sat[pair] <= 14'(first_sat[2 * pair]) + 14'(first_sat[2 * pair + 1]);
    end

    cycle_peak <= minimum(second_peak[0], second_peak[1]);
    cycle_sat <= 15'(second_sat[0]) + 15'(second_sat[1]);
  end

  assign report_valid = complete_delay[2];
  assign report_pass = complete_pass[2];
  assign report_peak = minimum(running_peak, cycle_peak);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_peak <= 5'h1F;
    end else if (report_valid) begin
      running_peak <= 5'h1F;
    end else begin
      running_peak <= report_peak;
    end
  end

  // Register the run setting
  // The run bit of the axi_clk register file fed the start and drop logic
  // below within one core period, as the BIST request did, and read 305 ps
  // short before repair once the request was registered (top-route-10 after
  // the tree).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_core <= 1'b0;
    end else begin
      run_core <= run;
    end
  end

  // pass starts
  assign start_first = state == STATE_IDLE && run_core && buffer_state[subframe_pointer] == BUFFER_TARGET && core_ready && !bist_busy && !bist_pending;
  assign start_column_forward = state == STATE_ROW_FORWARD && report_valid && report_pass == PASS_P1;
  assign start_column_inverse = state == STATE_COLUMN_FORWARD && pass_timer == 12'(PASS_CYCLES);
  assign start_row_inverse = state == STATE_COLUMN_INVERSE && report_valid && report_pass == PASS_P3;
  assign start_next_row_forward = state == STATE_ROW_INVERSE && remaining != 8'd0 && pass_timer == 12'(PASS_CYCLES);
  assign finish_now = state == STATE_FINISH && buffer_state[read_pointer] != BUFFER_PHASES;

  assign start_any = start_first || start_column_forward || start_column_inverse || start_row_inverse || start_next_row_forward;

  always_comb begin
    if (start_column_forward) begin
      start_pass = PASS_P2;
    end else if (start_column_inverse) begin
      start_pass = PASS_P3;
    end else if (start_row_inverse) begin
      start_pass = PASS_P4;
    end else begin
      start_pass = PASS_P1;
    end
  end

  // sub-frame and pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      remaining <= '0;
      first_iteration <= 1'b0;
      pass_timer <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_first) begin
            state <= STATE_ROW_FORWARD;
            remaining <= (iterations == 8'd0) ? 8'd0 : iterations - 8'd1;
            first_iteration <= 1'b1;
          end
        end
        STATE_ROW_FORWARD: begin
          if (start_column_forward) begin
            state <= STATE_COLUMN_FORWARD;
          end
        end
        STATE_COLUMN_FORWARD: begin
          if (start_column_inverse) begin
            state <= STATE_COLUMN_INVERSE;
          end
        end
        STATE_COLUMN_INVERSE: begin
          if (start_row_inverse) begin
            state <= STATE_ROW_INVERSE;
          end
        end
        STATE_ROW_INVERSE: begin
          if (start_next_row_forward) begin
            state <= STATE_ROW_FORWARD;
            remaining <= remaining - 8'd1;
            first_iteration <= 1'b0;
          end else if (remaining == 8'd0 && report_valid && report_pass == PASS_P4) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (finish_now) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // time the two passes that follow their predecessor's start
      if (start_column_forward || start_row_inverse) begin
        pass_timer <= 12'd1;
      end else begin
        pass_timer <= pass_timer + 12'd1;
      end
    end
  end

  // pass command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
    end else begin
      seq_start <= start_any;
    end
  end

  // Shift of P3 in a sub-frame's first iteration, taken when the sub-frame
  // starts. The far-field constraint writes at most about 64 A, A being the
  // largest amplitude of the sub-frame's target, and a 128-point transform
  // grows by at most 7 bits, so the outputs of P3 stay below 2^(13 + b), b
  // being the bit length of A. Shift b - 2 keeps them within 16 bits.
  always_comb begin
    target_or = subframe_pointer ? target_or1 : target_or0;
    target_bits = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (target_or[bit_index]) begin
        target_bits = 4'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_first) begin
      shift_target <= clamp_shift(7'($signed({3'b000, target_bits})) - 7'sd2);
    end
  end

  // P2 and P4 inputs grow by the drop of the upstream shift
  // In the first iteration P1 takes shift 8, P3 takes b - 2 from the
  // target's largest amplitude, and P2 and P4 take 7 - P from the peak of
  // the pass that feeds them.
  always_comb begin
    shift_wanted = 7'sd8 - 7'($signed({2'b00, peak_minimum[start_pass]}));
    if (start_pass == PASS_P2) begin
      shift_wanted = shift_wanted + 7'(drop_row);
    end
    if (start_pass == PASS_P4) begin
      shift_wanted = shift_wanted + 7'(drop_column);
    end
    shift_first = start_first || (first_iteration && !start_next_row_forward);
    if (!shift_first) begin
      shift_next = clamp_shift(shift_wanted);
    end else if (start_column_forward || start_row_inverse) begin
      // First iteration, P2 or P4: the peak that P1 or P3 has just reported
      // bounds the input, and a 128-point transform grows by at most 7 bits
      shift_next = clamp_shift(7'sd7 - 7'($signed({2'b00, report_peak})));
    end else if (start_column_inverse) begin
      // First iteration, P3: the target bounds the input
      shift_next = shift_target;
    end else begin
      // First iteration, P1: the unit-modulus panel field at a fixed scale
      shift_next = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (start_any) begin
      shift_of[start_pass] <= shift_next;
      if (start_pass == PASS_P1) begin
        drop_row <= $signed({1'b0, shift_of[PASS_P1]}) - $signed({1'b0, shift_next});
      end
      if (start_pass == PASS_P3) begin
        drop_column <= $signed({1'b0, shift_of[PASS_P3]}) - $signed({1'b0, shift_next});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_any) begin
      seq_pass <= start_pass;
      seq_shift <= shift_next;
      seq_cold <= start_first && (!warm || !field_valid);
      seq_last <= start_row_inverse && remaining == 8'd0;
      seq_tbuf <= subframe_pointer;
    end
  end

  // block exponent and sub-frame figures
  assign sat_sum = {1'b0, sat_total} + 33'(cycle_sat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int kind = 0; kind < 4; kind++) begin
        peak_minimum[kind] <= PEAK_ZERO;
      end
      zero_peak_seen <= 1'b0;
      sat_total <= '0;
      sat_count <= '0;
      subframe_count <= '0;
      field_valid <= 1'b0;
      iteration_timer <= '0;
      iteration_cycles <= '0;
      subframe_done <= 1'b0;
    end else begin
      if (report_valid) begin
        peak_minimum[report_pass] <= report_peak;
      end
      sat_total <= sat_sum[32] ? 32'hFFFFFFFF : sat_sum[31:0];
      if (report_valid && report_pass == PASS_P3 && report_peak == PEAK_ZERO) begin
        zero_peak_seen <= 1'b1;
      end

      if (start_first) begin
        zero_peak_seen <= 1'b0;
        sat_total <= '0;
      end

      if (finish_now) begin
        sat_count <= sat_total;
        subframe_count <= subframe_count + 32'd1;
        field_valid <= !zero_peak_seen;
      end
      if (bist_start || bist_end) begin
        field_valid <= 1'b0;
      end

      if (start_first || start_next_row_forward) begin
        iteration_timer <= 16'd1;
      end else if (iteration_timer != 16'hFFFF) begin
        iteration_timer <= iteration_timer + 16'd1;
      end
      if (start_next_row_forward) begin
        iteration_cycles <= iteration_timer;
      end

      subframe_done <= finish_now;
    end
  end

  // target buffer states and pointers
  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      buffer_state[0] <= BUFFER_EMPTY;
      buffer_state[1] <= BUFFER_EMPTY;
      load_pointer <= 1'b0;
      subframe_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (target_done) begin
        buffer_state[load_pointer] <= BUFFER_TARGET;
        load_pointer <= !load_pointer;
      end
      if (finish_now) begin
        buffer_state[subframe_pointer] <= BUFFER_PHASES;
        read_pointer <= subframe_pointer;
        subframe_pointer <= !subframe_pointer;
      end
      if (tile_sent) begin
        buffer_state[read_pointer] <= BUFFER_EMPTY;
      end
    end
  end

  assign load_empty = buffer_state[load_pointer] == BUFFER_EMPTY;
  assign read_pending = buffer_state[read_pointer] == BUFFER_PHASES;
  assign buffer_state0 = buffer_state[0];
  assign buffer_state1 = buffer_state[1];

  assign busy = state != STATE_IDLE;
  assign bist_allowed = state == STATE_IDLE && !read_pending;

endmodule
