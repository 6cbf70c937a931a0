// Tilefish-CGH partition

module cgh_partition (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_id,

  input  logic        seq_start,
  input  logic [1:0]  seq_pass,
  input  logic [3:0]  seq_shift,
  input  logic        seq_cold,
  input  logic        seq_last,
  input  logic        seq_tbuf,

  output logic        stat_done,
  output logic [1:0]  stat_pass,
  output logic [4:0]  stat_peak,
  output logic [11:0] stat_sat,

  output logic        xchg_out_valid,
  output logic [31:0] xchg_out_data,
  input  logic        xchg_in_valid,
  input  logic [31:0] xchg_in_data,

  input  logic        load_valid,
  input  logic        load_buf,
  input  logic [63:0] load_data,
  input  logic        load_clear,

  input  logic        phase_ready,
  input  logic        phase_buf,
  output logic        phase_valid,
  output logic [63:0] phase_data,

  input  logic        bist_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  input  logic        bist_inject,
  input  logic [2:0]  bist_inject_sel,
  output logic [7:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // reset port register and local stage
  logic reset_port_n;
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_port_n <= rst_n;
    reset_n <= reset_port_n;
  end

  // register the inputs at the pins
  logic [2:0]  slot_q;
  logic        seq_start_q;
  logic [1:0]  seq_pass_q;
  logic [3:0]  seq_shift_q;
  logic        seq_cold_q;
  logic        seq_last_q;
  logic        seq_tbuf_q;
  logic        xchg_in_valid_q;
  logic [31:0] xchg_in_data_q;
  logic        load_valid_q;
  logic        load_buf_q;
  logic [63:0] load_data_q;
  logic        load_clear_q;
  logic        phase_ready_q;
  logic        phase_buf_q;
  logic        bist_active_q;
  logic        bist_valid_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [7:0]  bist_addr_q;
  logic        bist_invert_q;
  logic        bist_checker_q;
  logic        bist_clear_q;
  logic        bist_inject_q;
  logic [2:0]  bist_inject_sel_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      seq_start_q <= 1'b0;
      xchg_in_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
      load_clear_q <= 1'b0;
      phase_ready_q <= 1'b0;
      phase_buf_q <= 1'b0;
      bist_active_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_inject_q <= 1'b0;
    end else begin
      seq_start_q <= seq_start;
      xchg_in_valid_q <= xchg_in_valid;
      load_valid_q <= load_valid;
      load_clear_q <= load_clear;
      phase_ready_q <= phase_ready;
      phase_buf_q <= phase_buf;
      bist_active_q <= bist_active;
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_clear_q <= bist_clear;
      bist_inject_q <= bist_inject;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_q <= slot_id;
    seq_pass_q <= seq_pass;
    seq_shift_q <= seq_shift;
    seq_cold_q <= seq_cold;
    seq_last_q <= seq_last;
    seq_tbuf_q <= seq_tbuf;
    xchg_in_data_q <= xchg_in_data;
    load_buf_q <= load_buf;
    load_data_q <= load_data;
    bist_addr_q <= bist_addr;
    bist_invert_q <= bist_invert;
    bist_checker_q <= bist_checker;
    bist_inject_sel_q <= bist_inject_sel;
  end

  // decode the injection target
  logic [7:0] inject;
  logic [7:0] bist_fail_next;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      inject[m] = bist_inject_q && (bist_inject_sel_q == 3'(m));
    end
  end

  // gate the datapath clock between passes
  logic datapath_enable;
  logic datapath_clk;

  cgh_clock_gate u_datapath_gate (
    .clk(core_clk),
    .enable(datapath_enable | bist_active_q | bist_clear_q | !reset_n),
    .test_enable(scan_en | test_mode),
    .gated_clk(datapath_clk)
  );

  // pass control
  logic               read_enable;
  logic               read_buffer;
  logic [3:0]         read_line;
  logic [6:0]         read_sample;
  logic [3:0]         read_tag;
  logic [3:0]         field_tag;
  logic [31:0]        field_sample;
  logic               cold_seed;
  logic               cold_valid;
  logic               fft_in_valid;
  logic               fft_in_start;
  logic signed [22:0] fft_in_i;
  logic signed [22:0] fft_in_q;
  logic               fft_out_valid;
  logic               fft_out_start;
  logic signed [22:0] fft_out_i;
  logic signed [22:0] fft_out_q;
  logic               stage_conj;
  logic [3:0]         stage_shift;
  logic               stage_valid;
  logic signed [15:0] stage_i;
  logic signed [15:0] stage_q;
  logic               stage_done;
  logic [4:0]         stage_peak;
  logic [11:0]        stage_sat;
  logic               exchange_valid;
  logic               constraint_valid;
  logic               constraint_panel;
  logic               amplitude_valid;
  logic               amplitude_first;
  logic               amplitude_buffer;
  logic               amplitude_out_valid;
  logic [7:0]         amplitude;
  logic               r_valid;
  logic               r_cold;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic [7:0]         r_phase8;
  logic               own_valid;
  logic [3:0]         own_line;
  logic [6:0]         own_position;
  logic               pack_valid;
  logic [10:0]        pack_index;
  logic               pack_buffer;
  logic [10:0]        arrival_count;
  logic               stat_done_next;
  logic [1:0]         stat_pass_next;
  logic [4:0]         stat_peak_next;
  logic [11:0]        stat_sat_next;
  logic               beat_valid;
  logic [63:0]        beat_data;

  cgh_partition_ctrl u_ctrl (
    .clk(core_clk),
    .rst_n(reset_n),
    .slot_id(slot_q),
    .seq_start(seq_start_q),
    .seq_pass(seq_pass_q),
    .seq_shift(seq_shift_q),
    .seq_cold(seq_cold_q),
    .seq_last(seq_last_q),
    .seq_tbuf(seq_tbuf_q),
    .read_enable(read_enable),
    .read_buffer(read_buffer),
    .read_line(read_line),
    .read_sample(read_sample),
    .read_tag(read_tag),
    .field_tag(field_tag),
    .field_sample(field_sample),
    .cold_seed(cold_seed),
    .cold_valid(cold_valid),
    .cold_i(r_i),
    .cold_q(r_q),
    .fft_in_valid(fft_in_valid),
    .fft_in_start(fft_in_start),
    .fft_in_i(fft_in_i),
    .fft_in_q(fft_in_q),
    .fft_out_valid(fft_out_valid),
    .fft_out_start(fft_out_start),
    .stage_conj(stage_conj),
    .stage_shift(stage_shift),
    .stage_valid(stage_valid),
    .stage_done(stage_done),
    .stage_peak(stage_peak),
    .stage_sat(stage_sat),
    .exchange_valid(exchange_valid),
    .constraint_valid(constraint_valid),
    .constraint_panel(constraint_panel),
    .amplitude_valid(amplitude_valid),
    .amplitude_first(amplitude_first),
    .amplitude_buffer(amplitude_buffer),
    .r_valid(r_valid),
    .r_cold(r_cold),
    .own_valid(own_valid),
    .own_line(own_line),
    .own_position(own_position),
    .phase_valid(pack_valid),
    .phase_index(pack_index),
    .phase_buffer(pack_buffer),
    .arrival_valid(xchg_in_valid_q),
    .arrival_count(arrival_count),
    .stat_done(stat_done_next),
    .stat_pass(stat_pass_next),
    .stat_peak(stat_peak_next),
    .stat_sat(stat_sat_next),
    .datapath_enable(datapath_enable)
  );

  // field buffers
  cgh_field_buffer u_field (
    .clk(core_clk),
    .rst_n(reset_n),
    .read_enable(read_enable),
    .read_buffer(read_buffer),
    .read_line(read_line),
    .read_sample(read_sample),
    .read_tag(read_tag),
    .out_tag(field_tag),
    .out_sample(field_sample),
    .own_valid(own_valid),
    .own_line(own_line),
    .own_position(own_position),
    .own_sample({r_i, r_q}),
    .arrival_valid(xchg_in_valid_q),
    .arrival_count(arrival_count),
    .arrival_sample(xchg_in_data_q),
    .bist_active(bist_active_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_invert(bist_invert_q),
    .bist_checker(bist_checker_q),
    .bist_clear(bist_clear_q),
    .bist_inject(inject[3:0]),
    .bist_fail(bist_fail_next[3:0])
  );

  // FFT
  cgh_fft u_fft (
    .clk(datapath_clk),
    .rst_n(reset_n),
    .in_valid(fft_in_valid),
    .in_start(fft_in_start),
    .in_i(fft_in_i),
    .in_q(fft_in_q),
    .out_valid(fft_out_valid),
    .out_start(fft_out_start),
    .out_i(fft_out_i),
    .out_q(fft_out_q),
    .bist_active(bist_active_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_invert(bist_invert_q),
    .bist_checker(bist_checker_q),
    .bist_clear(bist_clear_q),
    .bist_inject64(inject[6]),
    .bist_inject32(inject[7]),
    .bist_fail(bist_fail_next[7:6])
  );

  // output shift and peak
  cgh_out_stage u_out_stage (
    .clk(datapath_clk),
    .rst_n(reset_n),
    .in_valid(fft_out_valid),
    .in_start(fft_out_start),
    .in_conj(stage_conj),
    .in_shift(stage_shift),
    .in_i(fft_out_i),
    .in_q(fft_out_q),
    .out_valid(stage_valid),
    .out_i(stage_i),
    .out_q(stage_q),
    .done(stage_done),
    .peak(stage_peak),
    .sat(stage_sat)
  );

  // far-field and panel constraints, cold field
  cgh_constraint u_constraint (
    .clk(datapath_clk),
    .rst_n(reset_n),
    .slot_id(slot_q),
    .s_valid(constraint_valid),
    .s_panel(constraint_panel),
    .s_i(stage_i),
    .s_q(stage_q),
    .s_amp(amplitude),
    .cold_seed(cold_seed),
    .cold_valid(cold_valid),
    .r_valid(r_valid),
    .r_cold(r_cold),
    .r_i(r_i),
    .r_q(r_q),
    .r_phase8(r_phase8)
  );

  // Start the checks once a reset has acted
  // From a random start the reset pipeline holds random values, which can
  // read low for a few cycles before any reset has reached the logic, while
  // the inputs are still random too. The checks therefore wait for a reset
  // of 12 cycles, the sum of the minimum reset lengths, which the eight
  // stages of the reset tree cannot give by chance. Only the checks read
  // these flops, so synthesis removes them.
  logic [3:0] reset_age = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      reset_age <= 4'd0;
    end else if (reset_age != 4'd12) begin
      reset_age <= reset_age + 4'd1;
    end
    if (!reset_n && reset_age == 4'd11) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_n && reset_seen) begin
      amplitude_in_time: assert (amplitude_out_valid == (constraint_valid && !constraint_panel));
    end
  end

  // target buffers and phase readout
  cgh_target_buffer u_target (
    .clk(core_clk),
    .rst_n(reset_n),
    .load_valid(load_valid_q),
    .load_buffer(load_buf_q),
    .load_data(load_data_q),
    .load_clear(load_clear_q),
    .amplitude_valid(amplitude_valid),
    .amplitude_first(amplitude_first),
    .amplitude_buffer(amplitude_buffer),
    .amplitude_out_valid(amplitude_out_valid),
    .amplitude(amplitude),
    .phase_valid(pack_valid),
    .phase_index(pack_index),
    .phase_buffer(pack_buffer),
    .phase(r_phase8),
    .credit(phase_ready_q),
    .readout_buffer(phase_buf_q),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .bist_active(bist_active_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_invert(bist_invert_q),
    .bist_checker(bist_checker_q),
    .bist_clear(bist_clear_q),
    .bist_inject(inject[5:4]),
    .bist_fail(bist_fail_next[5:4])
  );

  // register the outputs at the pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stat_done <= 1'b0;
      xchg_out_valid <= 1'b0;
      phase_valid <= 1'b0;
      bist_fail <= 8'd0;
    end else begin
      stat_done <= stat_done_next;
      xchg_out_valid <= exchange_valid;
      phase_valid <= beat_valid;
      bist_fail <= bist_fail_next;
    end
  end

  always_ff @(posedge core_clk) begin
    stat_pass <= stat_pass_next;
    stat_peak <= stat_peak_next;
    stat_sat <= stat_sat_next;
    xchg_out_data <= {stage_i, stage_q};
    phase_data <= beat_data;
  end

  // The flow stitches the scan chains and drives these.
  assign scan_out = 8'd0;

endmodule
