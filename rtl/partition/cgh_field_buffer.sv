// Field buffers A and B

module cgh_field_buffer #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // read request, data three cycles later
  input  logic                read_enable,
  input  logic                read_buffer,
  input  logic [3:0]          read_line,
  input  logic [6:0]          read_sample,
  input  logic [TAG_BITS-1:0] read_tag,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [31:0]         out_sample,

  // own output into buffer A, layout D
  input  logic                own_valid,
  input  logic [3:0]          own_line,
  input  logic [6:0]          own_position,
  input  logic [31:0]         own_sample,

  // exchange arrivals into buffer B, layout X
  input  logic                arrival_valid,
  input  logic [10:0]         arrival_count,
  input  logic [31:0]         arrival_sample,

  // BIST bundle
  input  logic                bist_active,
  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic                bist_read,
  input  logic [7:0]          bist_addr,
  input  logic                bist_invert,
  input  logic                bist_checker,
  input  logic                bist_clear,
  input  logic [3:0]          bist_inject,
  output logic [3:0]          bist_fail
);

  localparam int MACROS = 4;

  // macro index: buffer * 2 + line[3]
  logic [1:0] read_macro;
  logic [7:0] read_address;
  logic [1:0] read_lane;
  logic [6:0] read_position;

  // map the sample to its word and lane
  always_comb begin
    read_position = {read_sample[0], read_sample[1], read_sample[2], read_sample[3],
                     read_sample[4], read_sample[5], read_sample[6]};
    read_macro = {read_buffer, read_line[3]};
    if (read_buffer) begin
      read_address = {read_line[2:0], read_sample[3:0], read_sample[6]};
      read_lane = read_sample[5:4];
    end else begin
      read_address = {read_line[2:0], read_position[6:2]};
      read_lane = read_position[1:0];
    end
  end

  // gather four own samples into a word
  logic [3:0][31:0] own_word;
  logic         own_write;
  logic [7:0]   own_address;
  logic         own_macro;

  always_ff @(posedge clk) begin
    if (own_valid) begin
      own_word[own_position[1:0]] <= own_sample;
    end
  end

  assign own_write = own_valid && (own_position[1:0] == 2'd3);
  assign own_address = {own_line[2:0], own_position[6:2]};
  assign own_macro = own_line[3];

  // gather four arrivals into a word
  logic [3:0][31:0] arrival_word;
  logic         arrival_write;
  logic [3:0]   arrival_line;
  logic [7:0]   arrival_address;

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      arrival_word[arrival_count[1:0]] <= arrival_sample;
    end
  end

  assign arrival_write = arrival_valid && (arrival_count[1:0] == 2'd3);
  assign arrival_line = {arrival_count[3], arrival_count[4], arrival_count[5], arrival_count[6]};
  assign arrival_address = {arrival_line[2:0], arrival_count[10:7], arrival_count[2]};

  // register the macro inputs
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_address [MACROS];
  logic [MACROS-1:0] write_request;
  logic [MACROS-1:0] read_request;
  logic [7:0]        write_address [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_request[m] = read_enable && (read_macro == 2'(m));
    end
    write_request[0] = own_write && !own_macro;
    write_request[1] = own_write && own_macro;
    write_request[2] = arrival_write && !arrival_line[3];
    write_request[3] = arrival_write && arrival_line[3];
    write_address[0] = own_address;
    write_address[1] = own_address;
    write_address[2] = arrival_address;
    write_address[3] = arrival_address;
  end

  // The schedule keeps a pass's reads and the other pass's writes on different macros.
  // A write wins if that is ever broken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= read_request | write_request;
      macro_we <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      macro_address[m] <= write_request[m] ? write_address[m] : read_address;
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
      no_read_write_collision: assert ((read_request & write_request) == '0);
    end
  end

  // macros
  logic [127:0] macro_rdata [MACROS];

  cgh_mem_sp_256x128 u_field_a0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_address[0]),
    .wdata(own_word),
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

  cgh_mem_sp_256x128 u_field_a1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_address[1]),
    .wdata(own_word),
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

  cgh_mem_sp_256x128 u_field_b0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce[2]),
    .we(macro_we[2]),
    .addr(macro_address[2]),
    .wdata(arrival_word),
    .rdata(macro_rdata[2]),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject[2]),
    .bist_fail(bist_fail[2])
  );

  cgh_mem_sp_256x128 u_field_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce[3]),
    .we(macro_we[3]),
    .addr(macro_address[3]),
    .wdata(arrival_word),
    .rdata(macro_rdata[3]),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject[3]),
    .bist_fail(bist_fail[3])
  );

  // follow the read to its data
  logic [1:0]          stage1_macro;
  logic [1:0]          stage1_lane;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [1:0]          stage2_macro;
  logic [1:0]          stage2_lane;
  logic [TAG_BITS-1:0] stage2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_tag <= '0;
      stage2_tag <= '0;
      out_tag <= '0;
    end else begin
      stage1_tag <= read_tag;
      stage2_tag <= stage1_tag;
      out_tag <= stage2_tag;
    end
  end

  always_ff @(posedge clk) begin
    stage1_macro <= read_macro;
    stage1_lane <= read_lane;
    stage2_macro <= stage1_macro;
    stage2_lane <= stage1_lane;
  end

  // select the lane
  logic [3:0][31:0] selected_word;

  assign selected_word = macro_rdata[stage2_macro];

  always_ff @(posedge clk) begin
    out_sample <= selected_word[stage2_lane];
  end

endmodule
