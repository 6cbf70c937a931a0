// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAXIMUM_CYCLES = 40000;
  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clock ports take the shift clock, so the chains may cross
  // between the clock domains of the top.
`ifdef SCAN_TOP
  cgh_top dut (
    .core_clk(clk),
    .axi_clk(clk),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  cgh_partition dut (
    .core_clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int inversions [CHAINS];
  bit shifted_in [CHAINS][MAXIMUM_CYCLES];
  bit shifted_out [CHAINS][MAXIMUM_CYCLES];
  int unsigned pattern [CHAINS];
  int cycles;
  int failed_chains;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  initial begin
    // take each chain's length and inversions
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) begin
        $display("scan: no length or inversions given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (2 * length[chain] + 16 > cycles) begin
        cycles = 2 * length[chain] + 16;
      end
      pattern[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    if (cycles > MAXIMUM_CYCLES) begin
      $display("scan: %0d cycles is more than the bench holds", cycles);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan: shifting %0d cycles with scan_en = 1 and test_mode = 1", cycles);

    // shift a pattern into every chain
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        pattern[chain] ^= pattern[chain] << 13;
        pattern[chain] ^= pattern[chain] >> 17;
        pattern[chain] ^= pattern[chain] << 5;
        scan_in[chain] = pattern[chain][0];
        shifted_in[chain][cycle] = scan_in[chain];
      end
      if (cycle % 2000 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // compare each chain's output with its input
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

  // Bit k leaves the chain L cycles after it entered, inverted once per
  // inversion on the way.
  task automatic check_chain(input int chain);
    int mismatches;
    int latency;
    bit invert;
    mismatches = 0;
    invert = inversions[chain][0];
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if (shifted_out[chain][cycle] != (shifted_in[chain][cycle - length[chain]] ^ invert)) begin
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      $display("scan: chain %0d passes, %0d bits after %0d cycles, %0s", chain, cycles - length[chain],
               length[chain], invert ? "inverted" : "not inverted");
      return;
    end
    failed_chains++;
    $display("scan: chain %0d fails, %0d of %0d bits differ (expected latency %0d, %0s)", chain, mismatches,
             cycles - length[chain], length[chain], invert ? "inverted" : "not inverted");

    // look for the latency that the chain really has
    latency = find_latency(chain, invert);
    if (latency >= 0) begin
      $display("scan: chain %0d shifts with latency %0d, %0s", chain, latency, invert ? "inverted" : "not inverted");
    end else if (find_latency(chain, !invert) >= 0) begin
      $display("scan: chain %0d shifts with latency %0d, %0s", chain, find_latency(chain, !invert),
               invert ? "not inverted" : "inverted");
    end else begin
      $display("scan: chain %0d repeats its input at no latency", chain);
    end
  endtask

  function automatic int find_latency(input int chain, input bit invert);
    bit agrees;
    for (int latency = 1; latency + 32 < cycles; latency++) begin
      agrees = 1;
      for (int cycle = latency; cycle < cycles && agrees; cycle++) begin
        if (shifted_out[chain][cycle] != (shifted_in[chain][cycle - latency] ^ invert)) begin
          agrees = 0;
        end
      end
      if (agrees) begin
        return latency;
      end
    end
    return -1;
  endfunction

endmodule
