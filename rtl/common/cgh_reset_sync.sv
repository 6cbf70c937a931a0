// Reset synchroniser

module cgh_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic meta;

  // The pin is asynchronous, so both edges of the reset pass two stages.
  // These flops stay off the scan chains.
  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    rst_n <= meta;
  end

endmodule
