// Phase stream collection

module cgh_phase_out
  import cgh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // target buffer state
  input  logic        read_pending,
  input  logic        read_pointer,

  // credit bus to the spine
  output logic        credit_valid,
  output logic [2:0]  credit_slot,
  output logic        phase_buf,

  // collected beats from the spine
  input  logic        collect_valid,
  input  logic [63:0] collect_data,

  // phase stream
  output logic        phase_valid,
  input  logic        phase_ready,
  output logic [63:0] phase_data,
  output logic        phase_last,

  // the tile has left
  output logic        tile_sent
);

  // A credit comes back as a beat about 21 cycles later, and a slot sends at
  // most one beat in 8 cycles, so four entries keep every slot at full rate.
  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_BITS = 2;
  localparam int COUNT_BITS = FIFO_BITS + 2;
  localparam logic [8:0] SLOT_BEATS = 9'd256;
  localparam logic [10:0] LAST_BEAT = 11'd2047;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COLLECT,
    STATE_DRAIN,
    STATE_CLEAR
  } state_t;

  state_t               state;
  logic [2:0]           slot;
  logic [8:0]           issued;
  logic [8:0]           received;
  logic [10:0]          beat;
  logic [COUNT_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] fill;
  logic [FIFO_BITS-1:0] write_pointer;
  logic [FIFO_BITS-1:0] read_pointer_fifo;
  logic [63:0]          fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic                 grant;
  logic                 push;
  logic                 pop;
  logic                 port_sent;
  logic                 slot_finished;

  // Grant a credit only while the FIFO has room for every beat that the
  // credits already granted can bring.
  assign grant = state == STATE_COLLECT && issued != SLOT_BEATS && fill + outstanding < COUNT_BITS'(FIFO_DEPTH);
  assign push = collect_valid;
  assign slot_finished = push && received == SLOT_BEATS - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      slot <= '0;
      issued <= '0;
      received <= '0;
      beat <= '0;
      outstanding <= '0;
      credit_valid <= 1'b0;
      credit_slot <= '0;
      tile_sent <= 1'b0;
    end else begin
      credit_valid <= grant;
      credit_slot <= slot;
      tile_sent <= 1'b0;
      outstanding <= outstanding + COUNT_BITS'(grant) - COUNT_BITS'(push);

      if (grant) begin
        issued <= issued + 9'd1;
      end
      if (push) begin
        received <= received + 9'd1;
        beat <= beat + 11'd1;
      end

      // slots in order, each to its last beat before the next gets credit
      case (state)
        STATE_IDLE: begin
          if (read_pending && core_ready) begin
            state <= STATE_COLLECT;
            slot <= '0;
            issued <= '0;
            received <= '0;
            beat <= '0;
          end
        end
        STATE_COLLECT: begin
          if (slot_finished) begin
            issued <= '0;
            received <= '0;
            slot <= slot + 3'd1;
            if (slot == 3'd7) begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          if (port_sent) begin
            state <= STATE_CLEAR;
            tile_sent <= 1'b1;
          end
        end
        STATE_CLEAR: begin
          if (!read_pending) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    phase_buf <= read_pointer;
  end

  // collection FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer_fifo <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer_fifo <= read_pointer_fifo + 1'b1;
      end
      fill <= fill + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= collect_data;
      fifo_last[write_pointer] <= beat == LAST_BEAT;
    end
  end

  // output stage beside the pins
  cgh_phase_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .fifo_valid(fill != '0),
    .fifo_data(fifo_data[read_pointer_fifo]),
    .fifo_last(fifo_last[read_pointer_fifo]),
    .fifo_pop(pop),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase_data(phase_data),
    .phase_last(phase_last),
    .tile_sent(port_sent)
  );

endmodule
