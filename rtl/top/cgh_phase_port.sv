// Phase stream output stage

module cgh_phase_port (
  input  logic        clk,
  input  logic        rst_n,

  // head of the collection FIFO
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_pop,

  // phase stream
  output logic        phase_valid,
  input  logic        phase_ready,
  output logic [63:0] phase_data,
  output logic        phase_last,

  // the last beat of a tile has left
  output logic        tile_sent
);

  logic output_free;

  // The output register moves on the raw phase_ready, so a beat leaves at the
  // edge where valid and ready are both high, and the next one follows at once.
  assign output_free = !phase_valid || phase_ready;
  assign fifo_pop = fifo_valid && output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_last <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      if (output_free) begin
        phase_valid <= fifo_valid;
        phase_last <= fifo_valid && fifo_last;
      end
      tile_sent <= phase_valid && phase_ready && phase_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      phase_data <= fifo_data;
    end
  end

endmodule
