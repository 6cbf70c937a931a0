// Delay line in a two-port macro

module cgh_fft_delay_ram #(
  parameter int ADDRESS_BITS = 6,
  parameter int OFFSET = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [22:0]      in_i,
  input  logic signed [22:0]      in_q,
  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [45:0]             write_data,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [45:0]             read_data,
  output logic signed [22:0]      out_i,
  output logic signed [22:0]      out_q
);

  // The read address runs OFFSET words ahead of the write address, so a word is read
  // back 2^ADDRESS_BITS - OFFSET cycles after it is written. With the macro's output and
  // the read register, the line delays by 2^ADDRESS_BITS - OFFSET + 2 cycles.

  // step both addresses every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= ADDRESS_BITS'(OFFSET);
    end else begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
    end
  end

  assign write_enable = 1'b1;
  assign read_enable = 1'b1;
  assign write_data = {in_i, in_q};

  // register the read data before the butterfly
  always_ff @(posedge clk) begin
    out_i <= read_data[45:23];
    out_q <= read_data[22:0];
  end

endmodule
