// Target and phase buffers

module cgh_target_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // target load, from the port registers
  input  logic        load_valid,
  input  logic        load_buffer,
  input  logic [63:0] load_data,
  input  logic        load_clear,

  // P2 amplitude reads, amplitude three cycles later
  input  logic        amplitude_valid,
  input  logic        amplitude_first,
  input  logic        amplitude_buffer,
  output logic        amplitude_out_valid,
  output logic [7:0]  amplitude,

  // phases of the last P4, in output order
  input  logic        phase_valid,
  input  logic [10:0] phase_index,
  input  logic        phase_buffer,
  input  logic [7:0]  phase,

  // readout against credits
  input  logic        credit,
  input  logic        readout_buffer,
  output logic        beat_valid,
  output logic [63:0] beat_data,

  // BIST bundle
  input  logic        bist_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  input  logic [1:0]  bist_inject,
  output logic [1:0]  bist_fail
);

  // count load beats
  logic [7:0] load_count;

  always_ff @(posedge clk) begin
    if (!rst_n || load_clear) begin
      load_count <= 8'd0;
    end else if (load_valid) begin
      load_count <= load_count + 8'd1;
    end
  end

  // step through the amplitudes of a pass
  logic [10:0] amplitude_count;
  logic [10:0] amplitude_index;
  logic [6:0]  amplitude_frequency;
  logic [7:0]  amplitude_address;

  assign amplitude_index = amplitude_first ? 11'd0 : amplitude_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amplitude_count <= 11'd0;
    end else if (amplitude_valid) begin
      amplitude_count <= amplitude_index + 11'd1;
    end
  end

  // word 2v + l[3] holds column l of frequency row v
  assign amplitude_frequency = {amplitude_index[0], amplitude_index[1], amplitude_index[2],
                                amplitude_index[3], amplitude_index[4], amplitude_index[5],
                                amplitude_index[6]};
  assign amplitude_address = {amplitude_frequency, amplitude_index[10]};

  // pack eight phases into a word
  logic [7:0][7:0] phase_word;
  logic        phase_write;
  logic [7:0]  phase_address;

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      phase_word[phase_index[2:0]] <= phase;
    end
  end

  assign phase_write = phase_valid && (phase_index[2:0] == 3'd7);
  assign phase_address = phase_index[10:3];

  // hand out readout beats against credits
  logic [8:0] credits;
  logic [7:0] readout_beat;
  logic [2:0] readout_pixel;
  logic       readout_busy;
  logic       beat_start;
  logic       beat_end;
  logic [7:0] readout_address;
  logic [2:0] readout_byte;

  assign beat_end = readout_busy && (readout_pixel == 3'd7);
  assign beat_start = (credits != 9'd0) && (!readout_busy || beat_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 9'd0;
      readout_beat <= 8'd0;
      readout_pixel <= 3'd0;
      readout_busy <= 1'b0;
    end else begin
      credits <= credits + 9'(credit) - 9'(beat_start);
      if (readout_busy) begin
        readout_pixel <= readout_pixel + 3'd1;
      end
      if (beat_end) begin
        readout_beat <= readout_beat + 8'd1;
      end
      if (beat_start) begin
        readout_busy <= 1'b1;
      end else if (beat_end) begin
        readout_busy <= 1'b0;
      end
    end
  end

  // Beat (l, b) pixel k is byte {b1, b2, b3} of word 16l + 2 bitrev3(k) + b0
  assign readout_address = {readout_beat[7:4], readout_pixel[0], readout_pixel[1], readout_pixel[2],
                            readout_beat[0]};
  assign readout_byte = {readout_beat[1], readout_beat[2], readout_beat[3]};

  // request each macro
  logic [1:0] load_hit;
  logic [1:0] amplitude_request;
  logic [1:0] phase_request;
  logic [1:0] readout_request;
  logic [1:0] request_ce;
  logic [1:0] request_we;
  logic [7:0] request_address [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      load_hit[m] = load_valid && (load_buffer == 1'(m));
      amplitude_request[m] = amplitude_valid && (amplitude_buffer == 1'(m));
      phase_request[m] = phase_write && (phase_buffer == 1'(m));
      readout_request[m] = readout_busy && (readout_buffer == 1'(m));
    end
  end

  // Buffer states at the top keep these users on different macros.
  // Phase writes win, then amplitude reads, if that is ever broken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ce <= '0;
      request_we <= '0;
    end else begin
      request_ce <= amplitude_request | phase_request | readout_request;
      request_we <= phase_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (phase_request[m]) begin
        request_address[m] <= phase_address;
      end else if (amplitude_request[m]) begin
        request_address[m] <= amplitude_address;
      end else begin
        request_address[m] <= readout_address;
      end
    end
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
      amplitude_phase_apart: assert ((amplitude_request & phase_request) == '0);
      amplitude_readout_apart: assert ((amplitude_request & readout_request) == '0);
      phase_readout_apart: assert ((phase_request & readout_request) == '0);
    end
  end

  // The load port registers drive the macro directly, so a beat is written in the cycle after its pin.
  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic [7:0] macro_address [2];
  logic [63:0] macro_wdata [2];
  logic [63:0] macro_rdata [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m] = load_hit[m] | request_ce[m];
      macro_we[m] = load_hit[m] | request_we[m];
      macro_address[m] = load_hit[m] ? load_count : request_address[m];
      macro_wdata[m] = load_hit[m] ? load_data : phase_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      load_alone: assert ((load_hit & request_ce) == '0);
    end
  end

  cgh_mem_sp_256x64 u_target0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_address[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0]),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject[0]),
    .bist_fail(bist_fail[0])
  );

  cgh_mem_sp_256x64 u_target1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_address[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1]),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject[1]),
    .bist_fail(bist_fail[1])
  );

  // follow the reads to their data
  logic       amplitude_stage1;
  logic       amplitude_stage2;
  logic       amplitude_macro1;
  logic       amplitude_macro2;
  logic [2:0] amplitude_byte1;
  logic [2:0] amplitude_byte2;
  logic       readout_stage1;
  logic       readout_stage2;
  logic       readout_last1;
  logic       readout_last2;
  logic [2:0] readout_pixel1;
  logic [2:0] readout_pixel2;
  logic [2:0] readout_byte1;
  logic [2:0] readout_byte2;
  logic       readout_macro1;
  logic       readout_macro2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amplitude_stage1 <= 1'b0;
      amplitude_stage2 <= 1'b0;
      amplitude_out_valid <= 1'b0;
      readout_stage1 <= 1'b0;
      readout_stage2 <= 1'b0;
    end else begin
      amplitude_stage1 <= amplitude_valid;
      amplitude_stage2 <= amplitude_stage1;
      amplitude_out_valid <= amplitude_stage2;
      readout_stage1 <= readout_busy;
      readout_stage2 <= readout_stage1;
    end
  end

  always_ff @(posedge clk) begin
    amplitude_macro1 <= amplitude_buffer;
    amplitude_macro2 <= amplitude_macro1;
    amplitude_byte1 <= amplitude_index[9:7];
    amplitude_byte2 <= amplitude_byte1;
    readout_last1 <= beat_end;
    readout_last2 <= readout_last1;
    readout_pixel1 <= readout_pixel;
    readout_pixel2 <= readout_pixel1;
    readout_byte1 <= readout_byte;
    readout_byte2 <= readout_byte1;
    readout_macro1 <= readout_buffer;
    readout_macro2 <= readout_macro1;
  end

  // select the amplitude byte
  logic [7:0][7:0] amplitude_word;

  assign amplitude_word = macro_rdata[amplitude_macro2];

  always_ff @(posedge clk) begin
    amplitude <= amplitude_word[amplitude_byte2];
  end

  // assemble a beat from eight reads
  logic [7:0][7:0] readout_word;
  logic [7:0]  readout_pixel_value;
  logic [6:0][7:0] beat_pixels;

  assign readout_word = macro_rdata[readout_macro2];
  assign readout_pixel_value = readout_word[readout_byte2];

  always_ff @(posedge clk) begin
    if (readout_stage2 && !readout_last2) begin
      beat_pixels[readout_pixel2] <= readout_pixel_value;
    end
  end

  assign beat_valid = readout_stage2 && readout_last2;
  assign beat_data = {readout_pixel_value, beat_pixels};

endmodule
