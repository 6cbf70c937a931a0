// Carry-save adder layer

module cgh_fft_carry_save #(
  parameter int WIDTH = 39,
  parameter int INPUTS = 3,
  localparam int OUTPUTS = INPUTS - INPUTS / 3
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  localparam int GROUPS = INPUTS / 3;

  // add rows three at a time into sum and carry
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      reduced[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      reduced[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end

    // pass the rows left over
    for (int k = 3 * GROUPS; k < INPUTS; k++) begin
      reduced[k-GROUPS] = rows[k];
    end
  end

endmodule
