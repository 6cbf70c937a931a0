// Transpose exchange

module cgh_exchange
  import cgh_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [SLOTS-1:0] source_valid,
  input  logic [31:0]      source_data [SLOTS],
  output logic [SLOTS-1:0] destination_valid,
  output logic [31:0]      destination_data [SLOTS]
);

  logic [SLOTS-1:0] valid_first;
  logic [SLOTS-1:0] valid_second;
  logic [31:0]      data_second [SLOTS];
  logic [SLOTS-1:0] crossed_valid;
  logic [31:0]      crossed_data [SLOTS];
  logic [2:0]       select [SLOTS];
  logic [2:0]       count_next;

  function automatic logic [2:0] bitrev3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // two stages from every source to the centre
  for (genvar source = 0; source < SLOTS; source++) begin : g_source
    cgh_pipe_rst #(.WIDTH(1), .DEPTH(1)) u_valid_first (
      .clk(clk),
      .rst_n(rst_n),
      .d(source_valid[source]),
      .q(valid_first[source])
    );

    cgh_pipe_rst #(.WIDTH(1), .DEPTH(1)) u_valid_second (
      .clk(clk),
      .rst_n(rst_n),
      .d(valid_first[source]),
      .q(valid_second[source])
    );

    cgh_pipe #(.WIDTH(32), .DEPTH(2)) u_data (
      .clk(clk),
      .d(source_data[source]),
      .q(data_second[source])
    );
  end

  // Count the cycles since source 0's first valid sample reached the centre.
  // Destination d then takes source (count - bitrev3(d)) mod 8.
  assign count_next = (valid_first[0] && !valid_second[0]) ? 3'd0 : select[0] + 3'd1;

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < SLOTS; destination++) begin
      if (!rst_n) begin
        select[destination] <= '0;
      end else begin
        select[destination] <= count_next - bitrev3(3'(destination));
      end
    end
  end

  // crossbar and three stages to every destination
  for (genvar destination = 0; destination < SLOTS; destination++) begin : g_destination
    assign crossed_valid[destination] = valid_second[select[destination]];
    assign crossed_data[destination] = data_second[select[destination]];

    cgh_pipe_rst #(.WIDTH(1), .DEPTH(3)) u_valid (
      .clk(clk),
      .rst_n(rst_n),
      .d(crossed_valid[destination]),
      .q(destination_valid[destination])
    );

    cgh_pipe #(.WIDTH(32), .DEPTH(3)) u_data (
      .clk(clk),
      .d(crossed_data[destination]),
      .q(destination_data[destination])
    );
  end

endmodule
