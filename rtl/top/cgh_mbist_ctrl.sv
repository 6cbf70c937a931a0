// Memory BIST controller

module cgh_mbist_ctrl
  import cgh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        core_ready,

  // command levels from the register file
  input  logic        request,
  output logic        acknowledge,
  input  logic        inject,
  input  logic [5:0]  inject_macro,

  // state of the rest of the core
  input  logic        start_allowed,
  output logic        busy,
  output logic        pending,
  output logic        started,
  output logic        finished,
  output logic        done,

  // fail flags from the slots
  input  logic [7:0]  slot_fail [SLOTS],
  output logic [63:0] fail_flags,
  output logic        fail_any,

  // operation bus to the spine
  output logic        bist_active,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_invert,
  output logic        bist_checker,
  output logic        bist_clear,
  output logic        bist_inject,
  output logic [2:0]  bist_inject_slot,
  output logic [2:0]  bist_inject_sel
);

  // The last compare reaches the fail flags about a dozen cycles after the
  // last read leaves; the drain waits twice that.
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  logic       gated_clk;
  logic       request_core;
  logic       start_now;
  state_t     state;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [4:0] drain_count;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_invert;
  logic       write_invert;
  logic       do_read;
  logic       address_done;
  logic       address_last;
  logic [2:0] next_element;

  // start and finish, on the free-running clock
  // The request from the axi_clk register file is taken into a core_clk
  // register first. Used directly it fed the sequencer's start and drop
  // logic within one core period from an axi_clk register, whose clock
  // arrives later than the sequencer's, and missed setup at SS by 53 ps
  // (sign-off run top-3). The acknowledge follows the registered request, so
  // the handshake keeps its order with one core cycle more on each edge.
  assign start_now = request_core && !acknowledge && !busy && start_allowed && core_ready;
  assign pending = request_core && !acknowledge && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_core <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      done <= 1'b0;
      started <= 1'b0;
      finished <= 1'b0;
      fail_any <= 1'b0;
    end else begin
      // Busy falls and done rises at the edge where the end of the run
      // empties the target buffers, so no status read sees one without the other.
      request_core <= request;
      busy <= start_now || (busy && !finished);
      acknowledge <= request_core && (acknowledge || finished);
      if (start_now) begin
        done <= 1'b0;
      end else if (finished) begin
        done <= 1'b1;
      end
      started <= start_now;
      finished <= state == STATE_FINISH;
      fail_any <= |fail_flags;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_fail
    assign fail_flags[8 * slot +: 8] = slot_fail[slot];
  end

  // March sequencer behind its own clock gate, open while running or in reset
  cgh_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy || !rst_n),
    .test_enable(scan_en || test_mode),
    .gated_clk(gated_clk)
  );

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_invert = element == 3'd2 || element == 3'd4;
  assign write_invert = element == 3'd1 || element == 3'd3;
  assign do_read = has_read && !second;
  assign address_done = !do_read || !has_write;
  assign address_last = descending ? address == 8'd0 : address == 8'd255;
  assign next_element = element + 3'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain_count <= '0;
      bist_active <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
      bist_inject <= 1'b0;
    end else begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;

      case (state)
        STATE_IDLE: begin
          // Wait out the cycle in which the finished run still holds busy,
          // since with the gate held open by test_mode it would start another.
          if (busy && !finished) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          bist_active <= 1'b1;
          bist_clear <= 1'b1;
          bist_inject <= inject;
          background <= 1'b0;
          element <= '0;
          second <= 1'b0;
          address <= '0;
          state <= STATE_MARCH;
        end
        STATE_MARCH: begin
          bist_valid <= 1'b1;
          second <= do_read && has_write;
          if (address_done) begin
            if (!address_last) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= next_element;
              address <= (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
            end else if (!background) begin
              background <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              drain_count <= '0;
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == DRAIN_CYCLES) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          bist_active <= 1'b0;
          bist_inject <= 1'b0;
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // operation fields, qualified by bist_valid
  always_ff @(posedge gated_clk) begin
    if (state == STATE_CLEAR) begin
      bist_inject_slot <= inject_macro[5:3];
      bist_inject_sel <= inject_macro[2:0];
    end
    if (state == STATE_MARCH) begin
      bist_write <= !do_read;
      bist_read <= do_read;
      bist_addr <= address;
      bist_invert <= do_read ? read_invert : write_invert;
      bist_checker <= background;
    end
  end

endmodule
