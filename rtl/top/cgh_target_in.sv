// Target stream input

module cgh_target_in
  import cgh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // target stream
  input  logic        target_valid,
  output logic        target_ready,
  input  logic [63:0] target_data,
  input  logic        target_last,

  // target buffer state
  input  logic        load_pointer,
  input  logic        load_empty,
  input  logic        bist_busy,
  input  logic        bist_end,

  // load bus to the spine
  output logic        load_valid,
  output logic [2:0]  load_slot,
  output logic        load_buf,
  output logic [63:0] load_data,
  output logic        load_clear,

  // results
  output logic        target_done,
  output logic        target_error,
  output logic [31:0] target_errors,

  // OR of every amplitude of the target in each buffer
  output logic [7:0]  target_or0,
  output logic [7:0]  target_or1
);

  localparam logic [10:0] LAST_BEAT = 11'd2047;

  logic        accept;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        head_free;
  logic        spare_valid_next;
  logic        consume;
  logic        dropping;
  logic [10:0] beat;
  logic        beat_is_last;
  logic        forward;
  logic        discard;
  logic        last_pending;
  logic        last_pending_next;
  logic        last_taken;
  logic [7:0]  beat_or;
  logic [7:0]  load_or;
  logic [7:0]  load_or_next;

  assign accept = target_valid && target_ready;

  // Skid buffer. The spare register samples the pins whenever it is free, so
  // no pin drives a load enable.
  assign head_free = !head_valid || consume;
  assign spare_valid_next = spare_valid ? !head_free : (accept && !head_free);

  // A beat with target_last closes the pins until the buffer state has
  // taken it, so no beat of the following target is accepted early.
  assign last_taken = consume && head_last;
  assign last_pending_next = (last_pending && !last_taken) || (accept && target_last);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      last_pending <= 1'b0;
      target_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_next;
      last_pending <= last_pending_next;
      target_ready <= core_ready && load_empty && !bist_busy && !spare_valid_next && !last_pending_next && !last_taken && !target_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= target_data;
      spare_last <= target_last;
    end
    if (head_free) begin
      head_data <= spare_valid ? spare_data : target_data;
      head_last <= spare_valid ? spare_last : target_last;
    end
  end

  // Take the head beat. Wait one cycle after a finished target, until the
  // buffer state shows the new load pointer.
  assign consume = head_valid && !target_done && !bist_busy && !bist_end && (dropping || load_empty);
  assign beat_is_last = beat == LAST_BEAT;
  assign forward = consume && !dropping && (head_last == beat_is_last);
  assign discard = consume && !dropping && (head_last != beat_is_last);

  // The spine's first stage registers the load bus.
  assign load_valid = forward;
  assign load_slot = beat[3:1];
  assign load_buf = load_pointer;
  assign load_data = head_data;
  assign load_clear = discard || bist_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      dropping <= 1'b0;
      target_done <= 1'b0;
      target_error <= 1'b0;
      target_errors <= '0;
    end else if (bist_end) begin
      beat <= '0;
      dropping <= 1'b0;
      target_done <= 1'b0;
      target_error <= 1'b0;
    end else begin
      target_done <= forward && beat_is_last;
      target_error <= discard;

      if (forward) begin
        beat <= beat + 11'd1;
      end
      if (discard) begin
        beat <= '0;
        target_errors <= target_errors + 32'd1;
      end

      // a beat 2047 without last drops everything up to the next last
      if (discard && beat_is_last) begin
        dropping <= 1'b1;
      end
      if (consume && dropping && head_last) begin
        dropping <= 1'b0;
      end
    end
  end

  // Amplitude OR of the target being loaded, kept per buffer when its last
  // beat is written. A discarded target restarts at beat 0, which starts the
  // OR again.
  always_comb begin
    beat_or = '0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      beat_or = beat_or | head_data[8 * pixel +: 8];
    end
  end

  assign load_or_next = (beat == '0) ? beat_or : (load_or | beat_or);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_or <= '0;
      target_or0 <= '0;
      target_or1 <= '0;
    end else if (forward) begin
      load_or <= load_or_next;
      if (beat_is_last && !load_pointer) begin
        target_or0 <= load_or_next;
      end
      if (beat_is_last && load_pointer) begin
        target_or1 <= load_or_next;
      end
    end
  end

endmodule
