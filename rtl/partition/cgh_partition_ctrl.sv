// Partition pass control

module cgh_partition_ctrl #(
  parameter int COLD_LATENCY = cgh_pkg::CORDIC_ITERATIONS + 4,
  parameter int FIELD_LATENCY = 3,
  parameter int OUT_STAGE_LATENCY = 4,
  parameter int AMPLITUDE_LATENCY = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         slot_id,

  // pass start, from the port registers
  input  logic               seq_start,
  input  logic [1:0]         seq_pass,
  input  logic [3:0]         seq_shift,
  input  logic               seq_cold,
  input  logic               seq_last,
  input  logic               seq_tbuf,

  // field buffer reads
  output logic               read_enable,
  output logic               read_buffer,
  output logic [3:0]         read_line,
  output logic [6:0]         read_sample,
  output logic [3:0]         read_tag,
  input  logic [3:0]         field_tag,
  input  logic [31:0]        field_sample,

  // cold-start generator
  output logic               cold_seed,
  output logic               cold_valid,
  input  logic signed [15:0] cold_i,
  input  logic signed [15:0] cold_q,

  // FFT input
  output logic               fft_in_valid,
  output logic               fft_in_start,
  output logic signed [22:0] fft_in_i,
  output logic signed [22:0] fft_in_q,

  // FFT output and output stage settings
  input  logic               fft_out_valid,
  input  logic               fft_out_start,
  output logic               stage_conj,
  output logic [3:0]         stage_shift,

  // output stage result
  input  logic               stage_valid,
  input  logic               stage_done,
  input  logic [4:0]         stage_peak,
  input  logic [11:0]        stage_sat,
  output logic               exchange_valid,
  output logic               constraint_valid,
  output logic               constraint_panel,

  // P2 amplitude reads
  output logic               amplitude_valid,
  output logic               amplitude_first,
  output logic               amplitude_buffer,

  // constraint result
  input  logic               r_valid,
  input  logic               r_cold,
  output logic               own_valid,
  output logic [3:0]         own_line,
  output logic [6:0]         own_position,
  output logic               phase_valid,
  output logic [10:0]        phase_index,
  output logic               phase_buffer,

  // exchange arrivals
  input  logic               arrival_valid,
  output logic [10:0]        arrival_count,

  // pass status
  output logic               stat_done,
  output logic [1:0]         stat_pass,
  output logic [4:0]         stat_peak,
  output logic [11:0]        stat_sat,

  // datapath clock enable
  output logic               datapath_enable
);

  import cgh_pkg::*;

  localparam int PASS_SAMPLES = LINES * POINTS;
  localparam int COLD_LEAD = COLD_LATENCY - FIELD_LATENCY;
  localparam int WAIT_BITS = $clog2(SLOTS + COLD_LEAD + 1);
  localparam int HANGOVER = 7;
  localparam int AMPLITUDE_DELAY = OUT_STAGE_LATENCY - AMPLITUDE_LATENCY;

  // pass descriptor
  typedef struct packed {
    logic [1:0] pass;
    logic [3:0] shift;
    logic       cold;
    logic       last;
    logic       tbuf;
  } descriptor_t;

  typedef struct packed {
    logic [1:0] pass;
    logic       last;
    logic       tbuf;
  } output_descriptor_t;

  // take the pass settings with the start
  descriptor_t pending;

  always_ff @(posedge clk) begin
    if (seq_start) begin
      pending.pass <= seq_pass;
      pending.shift <= seq_shift;
      pending.cold <= seq_cold && (seq_pass == PASS_P1);
      pending.last <= seq_last;
      pending.tbuf <= seq_tbuf;
    end
  end

  // Delay the start by the slot number. A cold pass asks the generator COLD_LEAD cycles
  // ahead of the reads, so the FFT sees every pass at the same time after the start.
  logic                 waiting;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 cold_go;
  logic                 read_go;

  assign cold_go = waiting && (wait_count == WAIT_BITS'(slot_id)) && pending.cold;
  assign read_go = waiting && (wait_count == WAIT_BITS'(slot_id) + WAIT_BITS'(COLD_LEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
    end else if (seq_start) begin
      waiting <= 1'b1;
      wait_count <= '0;
    end else if (read_go) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count + WAIT_BITS'(1);
    end
  end

  // request the cold field
  logic        cold_active;
  logic [10:0] cold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cold_active <= 1'b0;
      cold_count <= 11'd0;
    end else if (cold_go) begin
      cold_active <= 1'b1;
      cold_count <= 11'd0;
    end else if (cold_active) begin
      cold_count <= cold_count + 11'd1;
      if (cold_count == 11'(PASS_SAMPLES - 1)) begin
        cold_active <= 1'b0;
      end
    end
  end

  assign cold_seed = cold_go;
  assign cold_valid = cold_active;

  // read lines 0 to 15 in natural order
  descriptor_t active;
  logic        read_active;
  logic [10:0] read_count;

  always_ff @(posedge clk) begin
    if (read_go) begin
      active <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= 11'd0;
    end else if (read_go) begin
      read_active <= 1'b1;
      read_count <= 11'd0;
    end else if (read_active) begin
      read_count <= read_count + 11'd1;
      if (read_count == 11'(PASS_SAMPLES - 1)) begin
        read_active <= 1'b0;
      end
    end
  end

  // P1 and P3 read buffer A, P2 and P4 buffer B
  assign read_enable = read_active && !active.cold;
  assign read_buffer = active.pass[0];
  assign read_line = read_count[10:7];
  assign read_sample = read_count[6:0];
  assign read_tag = {read_active, read_count == 11'd0, active.pass[1], active.cold};

  // select and condition the FFT input
  logic               tag_valid;
  logic               tag_first;
  logic               tag_conj;
  logic               tag_cold;
  logic signed [15:0] field_i;
  logic signed [15:0] field_q;
  logic signed [22:0] wide_i;
  logic signed [22:0] wide_q;

  assign {tag_valid, tag_first, tag_conj, tag_cold} = field_tag;
  assign field_i = field_sample[31:16];
  assign field_q = field_sample[15:0];

  always_comb begin
    if (tag_cold) begin
      wide_i = 23'(cold_i);
      wide_q = 23'(cold_q);
    end else begin
      wide_i = 23'(field_i);
      wide_q = tag_conj ? -23'(field_q) : 23'(field_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_in_valid <= 1'b0;
      fft_in_start <= 1'b0;
    end else begin
      fft_in_valid <= tag_valid;
      fft_in_start <= tag_valid && tag_first;
    end
  end

  always_ff @(posedge clk) begin
    fft_in_i <= wide_i;
    fft_in_q <= wide_q;
  end

  // Start the checks once a reset has acted
  // From a random start the reset pipeline holds random values, which can
  // read low for a few cycles before any reset has reached the logic, while
  // the inputs are still random too. The checks therefore wait for a reset
  // of 12 cycles, the sum of the minimum reset lengths, which the eight
  // stages of the reset tree cannot give by chance. Only the checks read
  // these flops, so synthesis removes them.
  logic [3:0] reset_age = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_age <= 4'd0;
    end else if (reset_age != 4'd12) begin
      reset_age <= reset_age + 4'd1;
    end
    if (!rst_n && reset_age == 4'd11) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      cold_sample_in_time: assert (!(tag_valid && tag_cold) || (r_valid && r_cold));
    end
  end

  // keep the settings of the pass in the FFT
  output_descriptor_t transform;
  logic [3:0]         transform_shift;

  always_ff @(posedge clk) begin
    if (tag_valid && tag_first) begin
      transform.pass <= active.pass;
      transform.last <= active.last;
      transform.tbuf <= active.tbuf;
      transform_shift <= active.shift;
    end
  end

  // The output stage takes these with its start sample, which leaves the FFT before the
  // next pass enters it.
  assign stage_conj = transform.pass[1];
  assign stage_shift = transform_shift;

  // read the P2 amplitudes ahead of the output stage
  logic amplitude_pass;
  logic amplitude_now;

  always_ff @(posedge clk) begin
    if (fft_out_valid && fft_out_start) begin
      amplitude_pass <= (transform.pass == PASS_P2);
    end
  end

  assign amplitude_now = fft_out_valid && (fft_out_start ? (transform.pass == PASS_P2) : amplitude_pass);

  cgh_pipe_rst #(
    .WIDTH(3),
    .DEPTH(AMPLITUDE_DELAY)
  ) u_amplitude_delay (
    .clk(clk),
    .rst_n(rst_n),
    .d({amplitude_now, fft_out_start, transform.tbuf}),
    .q({amplitude_valid, amplitude_first, amplitude_buffer})
  );

  // follow the passes through the output stage
  output_descriptor_t stage;
  logic [1:0]         done_pass;
  logic [10:0] stage_count;
  logic        stage_last;

  assign stage_last = stage_valid && (stage_count == 11'(PASS_SAMPLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 11'd0;
    end else if (stage_valid) begin
      stage_count <= stage_count + 11'd1;
    end
  end

  // Between passes, and after the last sample of one, take the settings of the pass in the FFT.
  always_ff @(posedge clk) begin
    if ((!stage_valid && stage_count == 11'd0) || stage_last) begin
      stage <= transform;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_last) begin
      done_pass <= stage.pass;
    end
  end

  // P1 and P3 go to the exchange, P2 and P4 to the constraint
  assign exchange_valid = stage_valid && !stage.pass[0];
  assign constraint_valid = stage_valid && stage.pass[0];
  assign constraint_panel = stage.pass[1];

  // keep the settings of the pass in the constraint
  output_descriptor_t constraint_pass;

  always_ff @(posedge clk) begin
    if (constraint_valid && stage_count == 11'd0) begin
      constraint_pass <= stage;
    end
  end

  // write the constraint result in output order
  logic [10:0] write_count;
  logic        write_last;

  assign own_valid = r_valid && !r_cold;
  assign own_line = write_count[10:7];
  assign own_position = write_count[6:0];
  assign write_last = own_valid && (write_count == 11'(PASS_SAMPLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 11'd0;
    end else if (own_valid) begin
      write_count <= write_count + 11'd1;
    end
  end

  assign phase_valid = own_valid && (constraint_pass.pass == PASS_P4) && constraint_pass.last;
  assign phase_index = write_count;
  assign phase_buffer = constraint_pass.tbuf;

  // count exchange arrivals
  logic arrival_last;

  assign arrival_last = arrival_valid && (arrival_count == 11'(PASS_SAMPLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= 11'd0;
    end else if (arrival_valid) begin
      arrival_count <= arrival_count + 11'd1;
    end
  end

  // report the pass once its writes are issued
  logic       outputs_left;
  logic       arrivals_written;
  logic       constraint_written;
  logic       transpose_done;
  logic [4:0] peak_hold;
  logic [11:0] sat_hold;

  assign transpose_done = outputs_left && arrivals_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outputs_left <= 1'b0;
      arrivals_written <= 1'b0;
      constraint_written <= 1'b0;
    end else begin
      constraint_written <= write_last;
      if (transpose_done) begin
        outputs_left <= 1'b0;
        arrivals_written <= 1'b0;
      end else begin
        if (stage_done && !done_pass[0]) begin
          outputs_left <= 1'b1;
        end
        if (arrival_last) begin
          arrivals_written <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_done) begin
      peak_hold <= stage_peak;
      sat_hold <= stage_sat;
    end
  end

  assign stat_done = transpose_done || constraint_written;
  assign stat_pass = constraint_written ? constraint_pass.pass : done_pass;
  assign stat_peak = peak_hold;
  assign stat_sat = sat_hold;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      one_report_per_cycle: assert (!(transpose_done && constraint_written));
    end
  end

  // keep the datapath clock running while a pass is in it
  logic [1:0] passes_in_flight;
  logic       datapath_end;
  logic [2:0] hangover;

  assign datapath_end = (stage_done && !done_pass[0]) || write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_in_flight <= 2'd0;
      hangover <= 3'd0;
      datapath_enable <= 1'b0;
    end else begin
      passes_in_flight <= passes_in_flight + 2'(seq_start) - 2'(datapath_end);
      if (datapath_end) begin
        hangover <= 3'(HANGOVER);
      end else if (hangover != 3'd0) begin
        hangover <= hangover - 3'd1;
      end
      datapath_enable <= seq_start || (passes_in_flight != 2'd0) || (hangover != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      pass_count_above_zero: assert (!(datapath_end && passes_in_flight == 2'd0));
      pass_count_below_limit: assert (!(seq_start && passes_in_flight == 2'd2));
    end
  end

endmodule
