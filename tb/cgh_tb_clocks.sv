// Bench clocks

`timescale 1ns/1ps

module cgh_tb_clocks #(
  // axi_clk edge after the core_clk edge it is divided from; negative delays core_clk instead
  parameter real DIVIDER_SKEW_NS = 0.0
) (
  output logic core_clk,
  output logic axi_clk
);

  real period_ns;
  real high_ns;
  real low_ns;
  logic core_reference;
  logic axi_reference;

  // take the period from the command line
  initial begin
    period_ns = 0.943;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    $display("clocks: core_clk %0.3f ns, axi_clk %0.3f ns, divider skew %0.3f ns", period_ns, 2.0 * period_ns,
             DIVIDER_SKEW_NS);
  end

  // toggle the divider on every core rising edge
  initial begin
    core_reference = 1'b0;
    axi_reference = 1'b0;
    #(0.001);
    forever begin
      #(low_ns);
      core_reference = 1'b1;
      axi_reference = !axi_reference;
      #(high_ns);
      core_reference = 1'b0;
    end
  end

  // apply the divider skew
  if (DIVIDER_SKEW_NS > 0.0) begin : axi_late
    always @(core_reference) core_clk = core_reference;
    always @(axi_reference) axi_clk <= #(DIVIDER_SKEW_NS) axi_reference;
  end else if (DIVIDER_SKEW_NS < 0.0) begin : core_late
    always @(core_reference) core_clk <= #(-DIVIDER_SKEW_NS) core_reference;
    always @(axi_reference) axi_clk = axi_reference;
  end else begin : aligned
    assign core_clk = core_reference;
    assign axi_clk = axi_reference;
  end

endmodule
