// Reset control

module cgh_reset_ctrl
  import cgh_pkg::*;
(
  input  logic             core_clk,
  input  logic             axi_clk,
  input  logic             core_rst_pin_n,
  input  logic             axi_rst_pin_n,
  output logic             core_rst_n,
  output logic             axi_rst_n,
  output logic [SLOTS-1:0] slot_rst_n,
  output logic             core_ready
);

  logic core_synchronised_n;
  logic axi_synchronised_n;

  // synchronise both pins in their own domains
  cgh_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_pin_n(core_rst_pin_n),
    .rst_n(core_synchronised_n)
  );

  cgh_reset_sync u_axi_sync (
    .clk(axi_clk),
    .rst_pin_n(axi_rst_pin_n),
    .rst_n(axi_synchronised_n)
  );

  // central stage of each tree
  cgh_pipe #(.WIDTH(1), .DEPTH(1)) u_core_central (
    .clk(core_clk),
    .d(core_synchronised_n),
    .q(core_rst_n)
  );

  cgh_pipe #(.WIDTH(1), .DEPTH(1)) u_axi_central (
    .clk(axi_clk),
    .d(axi_synchronised_n),
    .q(axi_rst_n)
  );

  // one spine pipeline a slot, all of the same depth
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    cgh_pipe #(.WIDTH(1), .DEPTH(SPINE_DEPTH)) u_spine (
      .clk(core_clk),
      .d(core_rst_n),
      .q(slot_rst_n[slot])
    );
  end

  // Reset done rises in the cycle in which the partitions' local reset stage
  // releases: the spine, the port register and the local stage.
  cgh_pipe_rst #(.WIDTH(1), .DEPTH(SPINE_DEPTH + 2), .RESET_VALUE(1'b0)) u_done (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(1'b1),
    .q(core_ready)
  );

endmodule
