// Tilefish-CGH top level

module cgh_top
  import cgh_pkg::*;
(
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  // AXI4-Lite registers
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // target stream in
  input  logic        target_valid,
  output logic        target_ready,
  input  logic [63:0] target_data,
  input  logic        target_last,

  // phase stream out
  output logic        phase_valid,
  input  logic        phase_ready,
  output logic [63:0] phase_data,
  output logic        phase_last,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The spine fans out as a tree: a centre stage, one stage for each half of
  // the die and one for each column. Column c holds slots c and c + COLUMNS.
  localparam int COLUMNS = SLOTS / 2;
  localparam int HALVES = 2;
  localparam int CENTRE_DEPTH = SPINE_DEPTH - 2;
  localparam int DOWN_CONTROL_BITS = 7;
  localparam int DOWN_DATA_BITS = 100;
  localparam int STAT_DATA_BITS = 19;

  // resets
  logic             core_central_rst_n;
  logic             axi_central_rst_n;
  logic [SLOTS-1:0] slot_rst_n;
  logic             core_ready;

  // register file commands and status
  logic        ctrl_run;
  logic        ctrl_warm;
  logic [7:0]  ctrl_iterations;
  logic        bist_request;
  logic        bist_acknowledge;
  logic        bist_inject_command;
  logic [5:0]  bist_inject_macro;
  logic [3:0]  core_events;

  // sequencer
  logic        seq_start;
  logic [1:0]  seq_pass;
  logic [3:0]  seq_shift;
  logic        seq_cold;
  logic        seq_last;
  logic        seq_tbuf;
  logic        load_pointer;
  logic        load_empty;
  logic        read_pointer;
  logic        read_pending;
  logic [1:0]  buffer_state0;
  logic [1:0]  buffer_state1;
  logic        bist_allowed;
  logic        busy;
  logic        field_valid;
  logic [31:0] subframe_count;
  logic [31:0] sat_count;
  logic [15:0] iteration_cycles;
  logic        subframe_done;

  // target and phase streams
  logic        load_valid;
  logic [2:0]  load_slot;
  logic        load_buf;
  logic [63:0] load_data;
  logic        load_clear;
  logic        target_done;
  logic [7:0]  target_or0;
  logic [7:0]  target_or1;
  logic        target_error;
  logic [31:0] target_errors;
  logic        credit_valid;
  logic [2:0]  credit_slot;
  logic        phase_buf;
  logic        collect_valid;
  logic [63:0] collect_data;
  logic        tile_sent;

  // memory test
  logic        bist_busy;
  logic        bist_pending;
  logic        bist_started;
  logic        bist_finished;
  logic        bist_done;
  logic [63:0] bist_fail_flags;
  logic        bist_fail_any;
  logic        bist_active;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_invert;
  logic        bist_checker;
  logic        bist_clear;
  logic        bist_inject;
  logic [2:0]  bist_inject_slot;
  logic [2:0]  bist_inject_sel;

  // spine from the centre to the slots
  logic [DOWN_CONTROL_BITS-1:0] down_control_centre;
  logic [DOWN_CONTROL_BITS-1:0] down_control_first;
  logic [DOWN_CONTROL_BITS-1:0] down_control_half [HALVES];
  logic [DOWN_CONTROL_BITS-1:0] down_control_column [COLUMNS];
  logic [DOWN_DATA_BITS-1:0]    down_data_centre;
  logic [DOWN_DATA_BITS-1:0]    down_data_first;
  logic [DOWN_DATA_BITS-1:0]    down_data_half [HALVES];
  logic [DOWN_DATA_BITS-1:0]    down_data_column [COLUMNS];

  // spine from the slots to the centre
  logic                         up_column_valid_next [COLUMNS];
  logic [63:0]                  up_column_data_next [COLUMNS];
  logic                         up_column_valid [COLUMNS];
  logic [63:0]                  up_column_data [COLUMNS];
  logic                         up_half_valid [HALVES];
  logic [63:0]                  up_half_data [HALVES];
  logic [SLOTS-1:0]             stat_done;
  logic [1:0]                   stat_pass [SLOTS];
  logic [4:0]                   stat_peak [SLOTS];
  logic [11:0]                  stat_sat [SLOTS];
  logic [7:0]                   slot_fail [SLOTS];

  // partition ports
  logic [SLOTS-1:0] slot_seq_start;
  logic [1:0]       slot_seq_pass [SLOTS];
  logic [3:0]       slot_seq_shift [SLOTS];
  logic [SLOTS-1:0] slot_seq_cold;
  logic [SLOTS-1:0] slot_seq_last;
  logic [SLOTS-1:0] slot_seq_tbuf;
  logic [SLOTS-1:0] part_stat_done;
  logic [1:0]       part_stat_pass [SLOTS];
  logic [4:0]       part_stat_peak [SLOTS];
  logic [11:0]      part_stat_sat [SLOTS];
  logic [SLOTS-1:0] xchg_out_valid;
  logic [31:0]      xchg_out_data [SLOTS];
  logic [SLOTS-1:0] xchg_in_valid;
  logic [31:0]      xchg_in_data [SLOTS];
  logic [SLOTS-1:0] slot_load_valid;
  logic [SLOTS-1:0] slot_load_buf;
  logic [63:0]      slot_load_data [SLOTS];
  logic [SLOTS-1:0] slot_load_clear;
  logic [SLOTS-1:0] slot_phase_ready;
  logic [SLOTS-1:0] slot_phase_buf;
  logic [SLOTS-1:0] part_phase_valid;
  logic [63:0]      part_phase_data [SLOTS];
  logic [SLOTS-1:0] slot_bist_active;
  logic [SLOTS-1:0] slot_bist_valid;
  logic [SLOTS-1:0] slot_bist_write;
  logic [SLOTS-1:0] slot_bist_read;
  logic [7:0]       slot_bist_addr [SLOTS];
  logic [SLOTS-1:0] slot_bist_invert;
  logic [SLOTS-1:0] slot_bist_checker;
  logic [SLOTS-1:0] slot_bist_clear;
  logic [SLOTS-1:0] slot_bist_inject;
  logic [2:0]       slot_bist_inject_sel [SLOTS];
  logic [7:0]       part_bist_fail [SLOTS];
  logic [7:0]       scan_chain [SLOTS+1];

  // clocks and resets
  cgh_reset_ctrl u_reset (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_pin_n(core_rst_n),
    .axi_rst_pin_n(axi_rst_n),
    .core_rst_n(core_central_rst_n),
    .axi_rst_n(axi_central_rst_n),
    .slot_rst_n(slot_rst_n),
    .core_ready(core_ready)
  );

  // registers
  assign core_events = {bist_finished, target_error, tile_sent, subframe_done};

  cgh_regfile u_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_central_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_central_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .run(ctrl_run),
    .warm(ctrl_warm),
    .iterations(ctrl_iterations),
    .bist_request(bist_request),
    .bist_inject(bist_inject_command),
    .bist_inject_macro(bist_inject_macro),
    .bist_acknowledge(bist_acknowledge),
    .core_ready(core_ready),
    .busy(busy),
    .buffer_state0(buffer_state0),
    .buffer_state1(buffer_state1),
    .field_valid(field_valid),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail_any(bist_fail_any),
    .subframe_count(subframe_count),
    .sat_count(sat_count),
    .target_errors(target_errors),
    .bist_fail(bist_fail_flags),
    .iteration_cycles(iteration_cycles),
    .core_events(core_events)
  );

  // passes and buffers
  cgh_sequencer u_seq (
    .clk(core_clk),
    .rst_n(core_central_rst_n),
    .core_ready(core_ready),
    .run(ctrl_run),
    .warm(ctrl_warm),
    .iterations(ctrl_iterations),
    .stat_done(stat_done),
    .stat_pass(stat_pass),
    .stat_peak(stat_peak),
    .stat_sat(stat_sat),
    .seq_start(seq_start),
    .seq_pass(seq_pass),
    .seq_shift(seq_shift),
    .seq_cold(seq_cold),
    .seq_last(seq_last),
    .seq_tbuf(seq_tbuf),
    .target_done(target_done),
    .target_or0(target_or0),
    .target_or1(target_or1),
    .tile_sent(tile_sent),
    .load_pointer(load_pointer),
    .load_empty(load_empty),
    .read_pointer(read_pointer),
    .read_pending(read_pending),
    .buffer_state0(buffer_state0),
    .buffer_state1(buffer_state1),
    .bist_busy(bist_busy),
    .bist_pending(bist_pending),
    .bist_start(bist_started),
    .bist_end(bist_finished),
    .bist_allowed(bist_allowed),
    .busy(busy),
    .field_valid(field_valid),
    .subframe_count(subframe_count),
    .sat_count(sat_count),
    .iteration_cycles(iteration_cycles),
    .subframe_done(subframe_done)
  );

  // transpose
  cgh_exchange u_xchg (
    .clk(core_clk),
    .rst_n(core_central_rst_n),
    .source_valid(xchg_out_valid),
    .source_data(xchg_out_data),
    .destination_valid(xchg_in_valid),
    .destination_data(xchg_in_data)
  );

  // streams
  cgh_target_in u_target_in (
    .clk(core_clk),
    .rst_n(core_central_rst_n),
    .core_ready(core_ready),
    .target_valid(target_valid),
    .target_ready(target_ready),
    .target_data(target_data),
    .target_last(target_last),
    .load_pointer(load_pointer),
    .load_empty(load_empty),
    .bist_busy(bist_busy),
    .bist_end(bist_finished),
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

  cgh_phase_out u_phase_out (
    .clk(core_clk),
    .rst_n(core_central_rst_n),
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

  // memory test
  cgh_mbist_ctrl u_mbist (
    .clk(core_clk),
    .rst_n(core_central_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .core_ready(core_ready),
    .request(bist_request),
    .acknowledge(bist_acknowledge),
    .inject(bist_inject_command),
    .inject_macro(bist_inject_macro),
    .start_allowed(bist_allowed),
    .busy(bist_busy),
    .pending(bist_pending),
    .started(bist_started),
    .finished(bist_finished),
    .done(bist_done),
    .slot_fail(slot_fail),
    .fail_flags(bist_fail_flags),
    .fail_any(bist_fail_any),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject),
    .bist_inject_slot(bist_inject_slot),
    .bist_inject_sel(bist_inject_sel)
  );

  // spine towards the slots
  assign down_control_centre = {seq_start, load_valid, load_clear, credit_valid, bist_active, bist_valid, bist_clear};
  assign down_data_centre = {seq_pass, seq_shift, seq_cold, seq_last, seq_tbuf,
                             load_slot, load_buf, load_data,
                             credit_slot, phase_buf,
                             bist_write, bist_read, bist_addr, bist_invert, bist_checker,
                             bist_inject, bist_inject_slot, bist_inject_sel};

  cgh_pipe_rst #(.WIDTH(DOWN_CONTROL_BITS), .DEPTH(CENTRE_DEPTH)) u_down_control (
    .clk(core_clk),
    .rst_n(core_central_rst_n),
    .d(down_control_centre),
    .q(down_control_first)
  );

  cgh_pipe #(.WIDTH(DOWN_DATA_BITS), .DEPTH(CENTRE_DEPTH)) u_down_data (
    .clk(core_clk),
    .d(down_data_centre),
    .q(down_data_first)
  );

  for (genvar half = 0; half < HALVES; half++) begin : g_down_half
    cgh_pipe_rst #(.WIDTH(DOWN_CONTROL_BITS), .DEPTH(1)) u_control (
      .clk(core_clk),
      .rst_n(core_central_rst_n),
      .d(down_control_first),
      .q(down_control_half[half])
    );

    cgh_pipe #(.WIDTH(DOWN_DATA_BITS), .DEPTH(1)) u_data (
      .clk(core_clk),
      .d(down_data_first),
      .q(down_data_half[half])
    );
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_down_column
    cgh_pipe_rst #(.WIDTH(DOWN_CONTROL_BITS), .DEPTH(1)) u_control (
      .clk(core_clk),
      .rst_n(core_central_rst_n),
      .d(down_control_half[column / 2]),
      .q(down_control_column[column])
    );

    cgh_pipe #(.WIDTH(DOWN_DATA_BITS), .DEPTH(1)) u_data (
      .clk(core_clk),
      .d(down_data_half[column / 2]),
      .q(down_data_column[column])
    );
  end

  // Decode each slot's share of the bus at its column, next to its pins.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_down
    logic [2:0] slot_load_slot;
    logic [2:0] slot_credit_slot;
    logic       slot_credit_valid;
    logic       slot_load_any;
    logic       slot_inject;
    logic [2:0] slot_inject_slot;

    assign {slot_seq_start[slot], slot_load_any, slot_load_clear[slot], slot_credit_valid,
            slot_bist_active[slot], slot_bist_valid[slot], slot_bist_clear[slot]} = down_control_column[slot % COLUMNS];
    assign {slot_seq_pass[slot], slot_seq_shift[slot], slot_seq_cold[slot], slot_seq_last[slot], slot_seq_tbuf[slot],
            slot_load_slot, slot_load_buf[slot], slot_load_data[slot],
            slot_credit_slot, slot_phase_buf[slot],
            slot_bist_write[slot], slot_bist_read[slot], slot_bist_addr[slot], slot_bist_invert[slot], slot_bist_checker[slot],
            slot_inject, slot_inject_slot, slot_bist_inject_sel[slot]} = down_data_column[slot % COLUMNS];

    assign slot_load_valid[slot] = slot_load_any && slot_load_slot == 3'(slot);
    assign slot_phase_ready[slot] = slot_credit_valid && slot_credit_slot == 3'(slot);
    assign slot_bist_inject[slot] = slot_inject && slot_inject_slot == 3'(slot);
  end

  // reports and fail flags, one pipeline a slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_up
    cgh_pipe_rst #(.WIDTH(1), .DEPTH(SPINE_DEPTH)) u_stat_done (
      .clk(core_clk),
      .rst_n(core_central_rst_n),
      .d(part_stat_done[slot]),
      .q(stat_done[slot])
    );

    cgh_pipe #(.WIDTH(STAT_DATA_BITS), .DEPTH(SPINE_DEPTH)) u_stat_data (
      .clk(core_clk),
      .d({part_stat_pass[slot], part_stat_peak[slot], part_stat_sat[slot]}),
      .q({stat_pass[slot], stat_peak[slot], stat_sat[slot]})
    );

    cgh_pipe #(.WIDTH(8), .DEPTH(SPINE_DEPTH)) u_bist_fail (
      .clk(core_clk),
      .d(part_bist_fail[slot]),
      .q(slot_fail[slot])
    );
  end

  // Phase beats merge on their way to the centre. Only one slot holds
  // credit at a time, so an OR of the valid beats loses nothing.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_up_column
    assign up_column_valid_next[column] = part_phase_valid[column] || part_phase_valid[column + COLUMNS];
    assign up_column_data_next[column] = (part_phase_valid[column] ? part_phase_data[column] : 64'b0)
                                       | (part_phase_valid[column + COLUMNS] ? part_phase_data[column + COLUMNS] : 64'b0);

    cgh_pipe_rst #(.WIDTH(1), .DEPTH(1)) u_valid (
      .clk(core_clk),
      .rst_n(core_central_rst_n),
      .d(up_column_valid_next[column]),
      .q(up_column_valid[column])
    );

    cgh_pipe #(.WIDTH(64), .DEPTH(1)) u_data (
      .clk(core_clk),
      .d(up_column_data_next[column]),
      .q(up_column_data[column])
    );
  end

  for (genvar half = 0; half < HALVES; half++) begin : g_up_half
    cgh_pipe_rst #(.WIDTH(1), .DEPTH(1)) u_valid (
      .clk(core_clk),
      .rst_n(core_central_rst_n),
      .d(up_column_valid[2 * half] || up_column_valid[2 * half + 1]),
      .q(up_half_valid[half])
    );

    cgh_pipe #(.WIDTH(64), .DEPTH(1)) u_data (
      .clk(core_clk),
      .d(up_column_data[2 * half] | up_column_data[2 * half + 1]),
      .q(up_half_data[half])
    );
  end

  cgh_pipe_rst #(.WIDTH(1), .DEPTH(CENTRE_DEPTH)) u_up_valid (
    .clk(core_clk),
    .rst_n(core_central_rst_n),
    .d(up_half_valid[0] || up_half_valid[1]),
    .q(collect_valid)
  );

  cgh_pipe #(.WIDTH(64), .DEPTH(CENTRE_DEPTH)) u_up_data (
    .clk(core_clk),
    .d(up_half_data[0] | up_half_data[1]),
    .q(collect_data)
  );

  // Scan chains run through the slots in order. The flow stitches the top's
  // own segment after slot 7, ending beside the scan_out pins.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[SLOTS];

  // Register the hop from slot 3 to slot 4
  // Slot 3 ends the north row in the east and slot 4 starts the south row in
  // the west, about 600 um apart along the spine, and the partitions' views
  // time that hop at the functional period. A register halfway halves it.
  // The flow joins its scan input to its data input.
  logic [7:0] scan_north_out;
  logic [7:0] scan_spine;

  always_ff @(posedge core_clk) begin
    scan_spine <= scan_north_out;
  end

  assign scan_chain[4] = scan_spine;

  // partitions
  cgh_partition u_part0 (
    .core_clk(core_clk),
    .rst_n(slot_rst_n[0]),
    .slot_id(3'd0),
    .seq_start(slot_seq_start[0]),
    .seq_pass(slot_seq_pass[0]),
    .seq_shift(slot_seq_shift[0]),
    .seq_cold(slot_seq_cold[0]),
    .seq_last(slot_seq_last[0]),
    .seq_tbuf(slot_seq_tbuf[0]),
    .stat_done(part_stat_done[0]),
    .stat_pass(part_stat_pass[0]),
    .stat_peak(part_stat_peak[0]),
    .stat_sat(part_stat_sat[0]),
    .xchg_out_valid(xchg_out_valid[0]),
    .xchg_out_data(xchg_out_data[0]),
    .xchg_in_valid(xchg_in_valid[0]),
    .xchg_in_data(xchg_in_data[0]),
    .load_valid(slot_load_valid[0]),
    .load_buf(slot_load_buf[0]),
    .load_data(slot_load_data[0]),
    .load_clear(slot_load_clear[0]),
    .phase_ready(slot_phase_ready[0]),
    .phase_buf(slot_phase_buf[0]),
    .phase_valid(part_phase_valid[0]),
    .phase_data(part_phase_data[0]),
    .bist_active(slot_bist_active[0]),
    .bist_valid(slot_bist_valid[0]),
    .bist_write(slot_bist_write[0]),
    .bist_read(slot_bist_read[0]),
    .bist_addr(slot_bist_addr[0]),
    .bist_invert(slot_bist_invert[0]),
    .bist_checker(slot_bist_checker[0]),
    .bist_clear(slot_bist_clear[0]),
    .bist_inject(slot_bist_inject[0]),
    .bist_inject_sel(slot_bist_inject_sel[0]),
    .bist_fail(part_bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  cgh_partition u_part1 (
    .core_clk(core_clk),
    .rst_n(slot_rst_n[1]),
    .slot_id(3'd1),
    .seq_start(slot_seq_start[1]),
    .seq_pass(slot_seq_pass[1]),
    .seq_shift(slot_seq_shift[1]),
    .seq_cold(slot_seq_cold[1]),
    .seq_last(slot_seq_last[1]),
    .seq_tbuf(slot_seq_tbuf[1]),
    .stat_done(part_stat_done[1]),
    .stat_pass(part_stat_pass[1]),
    .stat_peak(part_stat_peak[1]),
    .stat_sat(part_stat_sat[1]),
    .xchg_out_valid(xchg_out_valid[1]),
    .xchg_out_data(xchg_out_data[1]),
    .xchg_in_valid(xchg_in_valid[1]),
    .xchg_in_data(xchg_in_data[1]),
    .load_valid(slot_load_valid[1]),
    .load_buf(slot_load_buf[1]),
    .load_data(slot_load_data[1]),
    .load_clear(slot_load_clear[1]),
    .phase_ready(slot_phase_ready[1]),
    .phase_buf(slot_phase_buf[1]),
    .phase_valid(part_phase_valid[1]),
    .phase_data(part_phase_data[1]),
    .bist_active(slot_bist_active[1]),
    .bist_valid(slot_bist_valid[1]),
    .bist_write(slot_bist_write[1]),
    .bist_read(slot_bist_read[1]),
    .bist_addr(slot_bist_addr[1]),
    .bist_invert(slot_bist_invert[1]),
    .bist_checker(slot_bist_checker[1]),
    .bist_clear(slot_bist_clear[1]),
    .bist_inject(slot_bist_inject[1]),
    .bist_inject_sel(slot_bist_inject_sel[1]),
    .bist_fail(part_bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  cgh_partition u_part2 (
    .core_clk(core_clk),
    .rst_n(slot_rst_n[2]),
    .slot_id(3'd2),
    .seq_start(slot_seq_start[2]),
    .seq_pass(slot_seq_pass[2]),
    .seq_shift(slot_seq_shift[2]),
    .seq_cold(slot_seq_cold[2]),
    .seq_last(slot_seq_last[2]),
    .seq_tbuf(slot_seq_tbuf[2]),
    .stat_done(part_stat_done[2]),
    .stat_pass(part_stat_pass[2]),
    .stat_peak(part_stat_peak[2]),
    .stat_sat(part_stat_sat[2]),
    .xchg_out_valid(xchg_out_valid[2]),
    .xchg_out_data(xchg_out_data[2]),
    .xchg_in_valid(xchg_in_valid[2]),
    .xchg_in_data(xchg_in_data[2]),
    .load_valid(slot_load_valid[2]),
    .load_buf(slot_load_buf[2]),
    .load_data(slot_load_data[2]),
    .load_clear(slot_load_clear[2]),
    .phase_ready(slot_phase_ready[2]),
    .phase_buf(slot_phase_buf[2]),
    .phase_valid(part_phase_valid[2]),
    .phase_data(part_phase_data[2]),
    .bist_active(slot_bist_active[2]),
    .bist_valid(slot_bist_valid[2]),
    .bist_write(slot_bist_write[2]),
    .bist_read(slot_bist_read[2]),
    .bist_addr(slot_bist_addr[2]),
    .bist_invert(slot_bist_invert[2]),
    .bist_checker(slot_bist_checker[2]),
    .bist_clear(slot_bist_clear[2]),
    .bist_inject(slot_bist_inject[2]),
    .bist_inject_sel(slot_bist_inject_sel[2]),
    .bist_fail(part_bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  cgh_partition u_part3 (
    .core_clk(core_clk),
    .rst_n(slot_rst_n[3]),
    .slot_id(3'd3),
    .seq_start(slot_seq_start[3]),
    .seq_pass(slot_seq_pass[3]),
    .seq_shift(slot_seq_shift[3]),
    .seq_cold(slot_seq_cold[3]),
    .seq_last(slot_seq_last[3]),
    .seq_tbuf(slot_seq_tbuf[3]),
    .stat_done(part_stat_done[3]),
    .stat_pass(part_stat_pass[3]),
    .stat_peak(part_stat_peak[3]),
    .stat_sat(part_stat_sat[3]),
    .xchg_out_valid(xchg_out_valid[3]),
    .xchg_out_data(xchg_out_data[3]),
    .xchg_in_valid(xchg_in_valid[3]),
    .xchg_in_data(xchg_in_data[3]),
    .load_valid(slot_load_valid[3]),
    .load_buf(slot_load_buf[3]),
    .load_data(slot_load_data[3]),
    .load_clear(slot_load_clear[3]),
    .phase_ready(slot_phase_ready[3]),
    .phase_buf(slot_phase_buf[3]),
    .phase_valid(part_phase_valid[3]),
    .phase_data(part_phase_data[3]),
    .bist_active(slot_bist_active[3]),
    .bist_valid(slot_bist_valid[3]),
    .bist_write(slot_bist_write[3]),
    .bist_read(slot_bist_read[3]),
    .bist_addr(slot_bist_addr[3]),
    .bist_invert(slot_bist_invert[3]),
    .bist_checker(slot_bist_checker[3]),
    .bist_clear(slot_bist_clear[3]),
    .bist_inject(slot_bist_inject[3]),
    .bist_inject_sel(slot_bist_inject_sel[3]),
    .bist_fail(part_bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[3]),
    .scan_out(scan_north_out)
  );

  cgh_partition u_part4 (
    .core_clk(core_clk),
    .rst_n(slot_rst_n[4]),
    .slot_id(3'd4),
    .seq_start(slot_seq_start[4]),
    .seq_pass(slot_seq_pass[4]),
    .seq_shift(slot_seq_shift[4]),
    .seq_cold(slot_seq_cold[4]),
    .seq_last(slot_seq_last[4]),
    .seq_tbuf(slot_seq_tbuf[4]),
    .stat_done(part_stat_done[4]),
    .stat_pass(part_stat_pass[4]),
    .stat_peak(part_stat_peak[4]),
    .stat_sat(part_stat_sat[4]),
    .xchg_out_valid(xchg_out_valid[4]),
    .xchg_out_data(xchg_out_data[4]),
    .xchg_in_valid(xchg_in_valid[4]),
    .xchg_in_data(xchg_in_data[4]),
    .load_valid(slot_load_valid[4]),
    .load_buf(slot_load_buf[4]),
    .load_data(slot_load_data[4]),
    .load_clear(slot_load_clear[4]),
    .phase_ready(slot_phase_ready[4]),
    .phase_buf(slot_phase_buf[4]),
    .phase_valid(part_phase_valid[4]),
    .phase_data(part_phase_data[4]),
    .bist_active(slot_bist_active[4]),
    .bist_valid(slot_bist_valid[4]),
    .bist_write(slot_bist_write[4]),
    .bist_read(slot_bist_read[4]),
    .bist_addr(slot_bist_addr[4]),
    .bist_invert(slot_bist_invert[4]),
    .bist_checker(slot_bist_checker[4]),
    .bist_clear(slot_bist_clear[4]),
    .bist_inject(slot_bist_inject[4]),
    .bist_inject_sel(slot_bist_inject_sel[4]),
    .bist_fail(part_bist_fail[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  cgh_partition u_part5 (
    .core_clk(core_clk),
    .rst_n(slot_rst_n[5]),
    .slot_id(3'd5),
    .seq_start(slot_seq_start[5]),
    .seq_pass(slot_seq_pass[5]),
    .seq_shift(slot_seq_shift[5]),
    .seq_cold(slot_seq_cold[5]),
    .seq_last(slot_seq_last[5]),
    .seq_tbuf(slot_seq_tbuf[5]),
    .stat_done(part_stat_done[5]),
    .stat_pass(part_stat_pass[5]),
    .stat_peak(part_stat_peak[5]),
    .stat_sat(part_stat_sat[5]),
    .xchg_out_valid(xchg_out_valid[5]),
    .xchg_out_data(xchg_out_data[5]),
    .xchg_in_valid(xchg_in_valid[5]),
    .xchg_in_data(xchg_in_data[5]),
    .load_valid(slot_load_valid[5]),
    .load_buf(slot_load_buf[5]),
    .load_data(slot_load_data[5]),
    .load_clear(slot_load_clear[5]),
    .phase_ready(slot_phase_ready[5]),
    .phase_buf(slot_phase_buf[5]),
    .phase_valid(part_phase_valid[5]),
    .phase_data(part_phase_data[5]),
    .bist_active(slot_bist_active[5]),
    .bist_valid(slot_bist_valid[5]),
    .bist_write(slot_bist_write[5]),
    .bist_read(slot_bist_read[5]),
    .bist_addr(slot_bist_addr[5]),
    .bist_invert(slot_bist_invert[5]),
    .bist_checker(slot_bist_checker[5]),
    .bist_clear(slot_bist_clear[5]),
    .bist_inject(slot_bist_inject[5]),
    .bist_inject_sel(slot_bist_inject_sel[5]),
    .bist_fail(part_bist_fail[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  cgh_partition u_part6 (
    .core_clk(core_clk),
    .rst_n(slot_rst_n[6]),
    .slot_id(3'd6),
    .seq_start(slot_seq_start[6]),
    .seq_pass(slot_seq_pass[6]),
    .seq_shift(slot_seq_shift[6]),
    .seq_cold(slot_seq_cold[6]),
    .seq_last(slot_seq_last[6]),
    .seq_tbuf(slot_seq_tbuf[6]),
    .stat_done(part_stat_done[6]),
    .stat_pass(part_stat_pass[6]),
    .stat_peak(part_stat_peak[6]),
    .stat_sat(part_stat_sat[6]),
    .xchg_out_valid(xchg_out_valid[6]),
    .xchg_out_data(xchg_out_data[6]),
    .xchg_in_valid(xchg_in_valid[6]),
    .xchg_in_data(xchg_in_data[6]),
    .load_valid(slot_load_valid[6]),
    .load_buf(slot_load_buf[6]),
    .load_data(slot_load_data[6]),
    .load_clear(slot_load_clear[6]),
    .phase_ready(slot_phase_ready[6]),
    .phase_buf(slot_phase_buf[6]),
    .phase_valid(part_phase_valid[6]),
    .phase_data(part_phase_data[6]),
    .bist_active(slot_bist_active[6]),
    .bist_valid(slot_bist_valid[6]),
    .bist_write(slot_bist_write[6]),
    .bist_read(slot_bist_read[6]),
    .bist_addr(slot_bist_addr[6]),
    .bist_invert(slot_bist_invert[6]),
    .bist_checker(slot_bist_checker[6]),
    .bist_clear(slot_bist_clear[6]),
    .bist_inject(slot_bist_inject[6]),
    .bist_inject_sel(slot_bist_inject_sel[6]),
    .bist_fail(part_bist_fail[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  cgh_partition u_part7 (
    .core_clk(core_clk),
    .rst_n(slot_rst_n[7]),
    .slot_id(3'd7),
    .seq_start(slot_seq_start[7]),
    .seq_pass(slot_seq_pass[7]),
    .seq_shift(slot_seq_shift[7]),
    .seq_cold(slot_seq_cold[7]),
    .seq_last(slot_seq_last[7]),
    .seq_tbuf(slot_seq_tbuf[7]),
    .stat_done(part_stat_done[7]),
    .stat_pass(part_stat_pass[7]),
    .stat_peak(part_stat_peak[7]),
    .stat_sat(part_stat_sat[7]),
    .xchg_out_valid(xchg_out_valid[7]),
    .xchg_out_data(xchg_out_data[7]),
    .xchg_in_valid(xchg_in_valid[7]),
    .xchg_in_data(xchg_in_data[7]),
    .load_valid(slot_load_valid[7]),
    .load_buf(slot_load_buf[7]),
    .load_data(slot_load_data[7]),
    .load_clear(slot_load_clear[7]),
    .phase_ready(slot_phase_ready[7]),
    .phase_buf(slot_phase_buf[7]),
    .phase_valid(part_phase_valid[7]),
    .phase_data(part_phase_data[7]),
    .bist_active(slot_bist_active[7]),
    .bist_valid(slot_bist_valid[7]),
    .bist_write(slot_bist_write[7]),
    .bist_read(slot_bist_read[7]),
    .bist_addr(slot_bist_addr[7]),
    .bist_invert(slot_bist_invert[7]),
    .bist_checker(slot_bist_checker[7]),
    .bist_clear(slot_bist_clear[7]),
    .bist_inject(slot_bist_inject[7]),
    .bist_inject_sel(slot_bist_inject_sel[7]),
    .bist_fail(part_bist_fail[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8])
  );
endmodule
