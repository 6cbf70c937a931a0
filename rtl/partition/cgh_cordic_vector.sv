// Vectoring CORDIC and phase quantiser

module cgh_cordic_vector #(
  parameter int ITERATIONS = cgh_pkg::CORDIC_ITERATIONS,
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic signed [15:0]  in_i,
  input  logic signed [15:0]  in_q,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [15:0]         out_phase,
  output logic [7:0]          out_phase8
);

  localparam int LATENCY = ITERATIONS + 1;

  logic signed [17:0]  x [ITERATIONS+1];
  logic signed [17:0]  y [ITERATIONS+1];
  logic [15:0]         z [ITERATIONS+1];
  logic [TAG_BITS-1:0] tag [ITERATIONS+1];
  logic [LATENCY-1:0]  valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin

    // fold into the right half plane
    if (in_i[15]) begin
      x[0] <= -18'(in_i);
      y[0] <= -18'(in_q);
      z[0] <= 16'h8000;
    end else begin
      x[0] <= 18'(in_i);
      y[0] <= 18'(in_q);
      z[0] <= 16'h0000;
    end
    tag[0] <= in_tag;

    // turn towards the positive x axis, one iteration a stage
    for (int i = 0; i < ITERATIONS; i++) begin
      if (!y[i][17]) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + cgh_pkg::cordic_angle(i);
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - cgh_pkg::cordic_angle(i);
      end
      tag[i+1] <= tag[i];
    end
  end

  assign out_valid = valid[LATENCY-1];
  assign out_tag = tag[ITERATIONS];
  assign out_phase = z[ITERATIONS];

  // round the phase to 8 bits
  assign out_phase8 = z[ITERATIONS][15:8] + 8'(z[ITERATIONS][7]);

endmodule
