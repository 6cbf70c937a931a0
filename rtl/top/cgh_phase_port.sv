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

  // Output register with a skid register behind it
  // phase_ready reaches only the output register's enables, one mux ahead of
  // its flops. The FIFO pops whenever the skid register is empty, so no FIFO
  // logic waits for phase_ready: a beat popped while the output stalls waits
  // in the skid register and leaves next. A beat still leaves at the edge
  // where valid and ready are both high, and the next one follows at once.
  logic        output_free;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;

  assign output_free = !phase_valid || phase_ready;
  assign fifo_pop = fifo_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_last <= 1'b0;
      skid_valid <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          phase_valid <= 1'b1;
          phase_last <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          phase_valid <= fifo_valid;
          phase_last <= fifo_valid && fifo_last;
        end
      end else if (fifo_pop) begin
        skid_valid <= 1'b1;
      end
      tile_sent <= phase_valid && phase_ready && phase_last;
    end
  end

  // The skid register follows the FIFO head while it is empty.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= fifo_data;
      skid_last <= fifo_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      phase_data <= skid_valid ? skid_data : fifo_data;
    end
  end

endmodule
