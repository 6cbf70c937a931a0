// Rotation CORDIC with gain correction

module cgh_cordic_rotate #(
  parameter int ITERATIONS = cgh_pkg::CORDIC_ITERATIONS,
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [8:0]          in_amplitude,
  input  logic [15:0]         in_angle,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic signed [15:0]  out_i,
  output logic signed [15:0]  out_q
);

  localparam int LATENCY = ITERATIONS + 4;

  // 2^16 over the CORDIC gain, rounded
  // The gain converges fast enough that every count from 10 to 14 rounds to the same value.
  function automatic logic [15:0] inverse_gain(input int iterations);
    case (iterations)
      10: return 16'd39797;
      11: return 16'd39797;
      12: return 16'd39797;
      13: return 16'd39797;
      14: return 16'd39797;
      default: return 16'd0;
    endcase
  endfunction

  localparam logic [15:0] KINV = inverse_gain(ITERATIONS);
  localparam logic [13:0] UNIT_SCALED = 14'(KINV >> 2);

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value[17:15] == {3{value[15]}}) begin
      return value[15:0];
    end
    if (value[17]) begin
      return 16'sh8000;
    end
    return 16'sh7fff;
  endfunction

  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  // multiply each amplitude nibble by the inverse gain
  logic [19:0]         low_product;
  logic [19:0]         high_product;
  logic                unit_amplitude;
  logic [15:0]         product_angle;
  logic [TAG_BITS-1:0] product_tag;

  always_ff @(posedge clk) begin
    low_product <= 20'(in_amplitude[3:0]) * 20'(KINV);
    high_product <= 20'(in_amplitude[7:4]) * 20'(KINV);
    unit_amplitude <= in_amplitude[8];
    product_angle <= in_angle;
    product_tag <= in_tag;
  end

  // add the partial products and drop ten bits
  logic [13:0]         product_high;
  logic [13:0]         scaled;
  logic [15:0]         scaled_angle;
  logic [TAG_BITS-1:0] scaled_tag;

  assign product_high = 14'((24'(low_product) + {high_product, 4'd0}) >> 10);

  always_ff @(posedge clk) begin
    scaled <= unit_amplitude ? UNIT_SCALED : product_high;
    scaled_angle <= product_angle;
    scaled_tag <= product_tag;
  end

  logic signed [17:0]  x [ITERATIONS+1];
  logic signed [17:0]  y [ITERATIONS+1];
  logic signed [15:0]  z [ITERATIONS+1];
  logic [TAG_BITS-1:0] tag [ITERATIONS+1];
  logic                left_half;

  assign left_half = scaled_angle[15] ^ scaled_angle[14];

  always_ff @(posedge clk) begin

    // start in the half plane of the angle
    if (left_half) begin
      x[0] <= -18'(scaled);
    end else begin
      x[0] <= 18'(scaled);
    end
    y[0] <= 18'sd0;
    z[0] <= {scaled_angle[15] ^ left_half, scaled_angle[14:0]};
    tag[0] <= scaled_tag;

    // turn by the remaining angle, one iteration a stage
    for (int i = 0; i < ITERATIONS; i++) begin
      if (!z[i][15]) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - cgh_pkg::cordic_angle(i);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + cgh_pkg::cordic_angle(i);
      end
      tag[i+1] <= tag[i];
    end
  end

  // saturate to 16 bits
  always_ff @(posedge clk) begin
    out_i <= saturate16(x[ITERATIONS]);
    out_q <= saturate16(y[ITERATIONS]);
    out_tag <= tag[ITERATIONS];
  end

  assign out_valid = valid[LATENCY-1];

endmodule
