// Far-field and panel constraints

module cgh_constraint #(
  parameter int ITERATIONS = cgh_pkg::CORDIC_ITERATIONS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         slot_id,
  input  logic               s_valid,
  input  logic               s_panel,
  input  logic signed [15:0] s_i,
  input  logic signed [15:0] s_q,
  input  logic [7:0]         s_amp,
  input  logic               cold_seed,
  input  logic               cold_valid,
  output logic               r_valid,
  output logic               r_cold,
  output logic signed [15:0] r_i,
  output logic signed [15:0] r_q,
  output logic [7:0]         r_phase8
);

  localparam int VECTOR_LATENCY = ITERATIONS + 1;
  localparam int ROTATE_LATENCY = ITERATIONS + 4;
  localparam int CONSTRAINT_LATENCY = VECTOR_LATENCY + ROTATE_LATENCY;
  localparam int COLD_LATENCY = ROTATE_LATENCY;

  // phase of the sample, amplitude carried alongside
  logic        vector_valid;
  logic        vector_panel;
  logic [7:0]  vector_amplitude;
  logic [15:0] vector_phase;
  logic [7:0]  vector_phase8;

  cgh_cordic_vector #(
    .ITERATIONS(ITERATIONS),
    .TAG_BITS(9)
  ) u_vector (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(s_valid),
    .in_tag({s_panel, s_amp}),
    .in_i(s_i),
    .in_q(s_q),
    .out_valid(vector_valid),
    .out_tag({vector_panel, vector_amplitude}),
    .out_phase(vector_phase),
    .out_phase8(vector_phase8)
  );

  // cold-start phases
  logic [7:0] cold_phase8;

  cgh_cold_source u_cold (
    .clk(clk),
    .slot_id(slot_id),
    .seed(cold_seed),
    .advance(cold_valid),
    .value(cold_phase8)
  );

  // select the rotation input
  // A cold request enters the rotation at once, so it must not meet a sample leaving the
  // vectoring stages. The pass schedule keeps cold P1 apart from P2 and P4 by whole passes.
  logic        rotate_valid;
  logic [8:0]  rotate_amplitude;
  logic [15:0] rotate_angle;
  logic [7:0]  rotate_phase8;

  always_comb begin
    rotate_valid = cold_valid || vector_valid;
    if (cold_valid) begin
      rotate_amplitude = 9'd256;
      rotate_angle = {cold_phase8, 8'd0};
      rotate_phase8 = cold_phase8;
    end else if (vector_panel) begin
      rotate_amplitude = 9'd256;
      rotate_angle = {vector_phase8, 8'd0};
      rotate_phase8 = vector_phase8;
    end else begin
      rotate_amplitude = {1'b0, vector_amplitude};
      rotate_angle = vector_phase;
      rotate_phase8 = vector_phase8;
    end
  end

  // rotate to the new amplitude
  cgh_cordic_rotate #(
    .ITERATIONS(ITERATIONS),
    .TAG_BITS(9)
  ) u_rotate (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rotate_valid),
    .in_tag({cold_valid, rotate_phase8}),
    .in_amplitude(rotate_amplitude),
    .in_angle(rotate_angle),
    .out_valid(r_valid),
    .out_tag({r_cold, r_phase8}),
    .out_i(r_i),
    .out_q(r_q)
  );

endmodule
