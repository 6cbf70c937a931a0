// Cold-start phase generator

module cgh_cold_source (
  input  logic       clk,
  input  logic [2:0] slot_id,
  input  logic       seed,
  input  logic       advance,
  output logic [7:0] value
);

  localparam logic [31:0] SEED_BASE = 32'h6A09E667;

  logic [31:0] state;
  logic [31:0] start_state;
  logic [31:0] next_state;

  // restart from the slot's seed
  assign start_state = seed ? (SEED_BASE ^ {slot_id, 29'd0}) : state;

  // step the register eight times
  always_comb begin
    next_state = start_state;
    for (int step = 0; step < 8; step++) begin
      next_state = {next_state[30:0], next_state[31] ^ next_state[21] ^ next_state[1] ^ next_state[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      state <= next_state;
    end else if (seed) begin
      state <= start_state;
    end
  end

  assign value = next_state[7:0];

endmodule
