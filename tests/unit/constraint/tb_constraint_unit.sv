// Unit testbench of the output stage and constraint

`timescale 1ns/1ps

module tb_constraint_unit #(
  parameter int ITERATIONS = 12
);

  localparam int STIMULUS_DEPTH = 1 << 18;

  logic clk;
  logic out_rst_n;
  logic constraint_rst_n;

  // output stage
  logic               out_in_valid;
  logic               out_in_start;
  logic               out_in_conj;
  logic [3:0]         out_in_shift;
  logic signed [22:0] out_in_i;
  logic signed [22:0] out_in_q;
  logic               out_valid;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic               out_done;
  logic [4:0]         out_peak;
  logic [11:0]        out_sat;

  cgh_out_stage u_out (
    .clk(clk),
    .rst_n(out_rst_n),
    .in_valid(out_in_valid),
    .in_start(out_in_start),
    .in_conj(out_in_conj),
    .in_shift(out_in_shift),
    .in_i(out_in_i),
    .in_q(out_in_q),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .done(out_done),
    .peak(out_peak),
    .sat(out_sat)
  );

  // constraint
  logic [2:0]         slot_id;
  logic               s_valid;
  logic               s_panel;
  logic signed [15:0] s_i;
  logic signed [15:0] s_q;
  logic [7:0]         s_amp;
  logic               cold_seed;
  logic               cold_valid;
  logic               r_valid;
  logic               r_cold;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic [7:0]         r_phase8;

  cgh_constraint #(
    .ITERATIONS(ITERATIONS)
  ) u_constraint (
    .clk(clk),
    .rst_n(constraint_rst_n),
    .slot_id(slot_id),
    .s_valid(s_valid),
    .s_panel(s_panel),
    .s_i(s_i),
    .s_q(s_q),
    .s_amp(s_amp),
    .cold_seed(cold_seed),
    .cold_valid(cold_valid),
    .r_valid(r_valid),
    .r_cold(r_cold),
    .r_i(r_i),
    .r_q(r_q),
    .r_phase8(r_phase8)
  );

  logic [127:0] stimulus [STIMULUS_DEPTH];
  string        stimulus_file;
  string        result_file;
  int           cycles;
  int           result;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // apply one stimulus word a cycle and log every output
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("result=%s", result_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +result=FILE +cycles=N");
    end
    if (cycles > STIMULUS_DEPTH) begin
      $fatal(1, "too many cycles: %0d", cycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "cannot open %s", result_file);
    end
    $fdisplay(result, "L %0d %0d %0d %0d", ITERATIONS, u_out.LATENCY, u_constraint.CONSTRAINT_LATENCY,
              u_constraint.COLD_LATENCY);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (out_rst_n && out_valid) begin
        $fdisplay(result, "O %0d %0d %0d", cycle, out_i, out_q);
      end
      if (out_rst_n && out_done) begin
        $fdisplay(result, "D %0d %0d %0d", cycle, out_peak, out_sat);
      end
      if (constraint_rst_n && r_valid) begin
        $fdisplay(result, "R %0d %0d %0d %0d %0d", cycle, r_cold, r_i, r_q, r_phase8);
      end
      {cold_valid, cold_seed, slot_id, s_amp, s_q, s_i, s_panel, s_valid} = stimulus[cycle][46:0];
      {out_in_q, out_in_i, out_in_shift, out_in_conj, out_in_start, out_in_valid} = stimulus[cycle][116:64];
      out_rst_n = !stimulus[cycle][127];
      constraint_rst_n = !stimulus[cycle][126];
    end

    $fdisplay(result, "E %0d", cycles);
    $fclose(result);
    $finish;
  end

endmodule
