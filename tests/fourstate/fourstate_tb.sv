// Four-state reset bench

`timescale 1ns/1ps

module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 4000;
  localparam int SECOND_READ_CYCLE = 2000;
  localparam int AXI_TIMEOUT = 100;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam int MAX_REPORTS = 20;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic target_valid;
  logic target_ready;
  logic [63:0] target_data;
  logic target_last;
  logic phase_valid;
  logic phase_ready;
  logic [63:0] phase_data;
  logic phase_last;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cgh_tb_clocks u_clocks (
    .core_clk(core_clk),
    .axi_clk(axi_clk)
  );

  cgh_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .target_valid(target_valid),
    .target_ready(target_ready),
    .target_data(target_data),
    .target_last(target_last),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase_data(phase_data),
    .phase_last(phase_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int core_cycle;
  int axi_cycle;
  int released_cycle;
  int known_since;
  int unknown_samples;
  int reads_done;
  bit released;
  bit failed;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // Control outputs, with each response only while it is valid
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(target_ready)) names = {names, " target_ready"};
    if ($isunknown(phase_valid)) names = {names, " phase_valid"};
    if ($isunknown(phase_last)) names = {names, " phase_last"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
    if (phase_valid === 1'b1 && $isunknown(phase_data)) names = {names, " phase_data"};
    return names;
  endfunction

  // sample between the rising edges
  always @(negedge core_clk) begin
    string names;
    names = unknown_outputs();
    if (names != "") begin
      known_since = -1;
      if (released) begin
        unknown_samples++;
        if (unknown_samples <= MAX_REPORTS) begin
          $display("fourstate: core cycle %0d, %0d after reset: unknown%s", core_cycle,
                   core_cycle - released_cycle, names);
        end
      end
    end else if (known_since < 0) begin
      known_since = core_cycle;
    end
  end

  // read STATUS from the first axi_clk edge on
  task automatic read_status(output logic [31:0] data);
    int waited;
    s_axi_araddr = REG_STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    #(DRIVE_DELAY_NS);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
    end
    data = s_axi_rdata;
    #(DRIVE_DELAY_NS);
    s_axi_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $display("fourstate: STATUS read not answered in %0d axi_clk cycles", AXI_TIMEOUT);
      failed = 1;
    end else begin
      reads_done++;
      $display("fourstate: core cycle %0d, STATUS reads %08h after %0d axi_clk cycles", core_cycle, data, waited);
    end
  endtask

  initial begin
    logic [31:0] status;
    core_cycle = 0;
    axi_cycle = 0;
    known_since = -1;
    unknown_samples = 0;
    reads_done = 0;
    released = 0;
    failed = 0;

    // hold every input still, both resets asserted
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    target_valid = 1'b0;
    target_data = '0;
    target_last = 1'b0;
    phase_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // release both resets after their minimum lengths
    // Both are released between the edges, counted in rising edges while low.
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (axi_cycle != AXI_RESET_CYCLES || core_cycle != CORE_RESET_CYCLES) begin
      $display("fourstate: resets held for %0d core and %0d axi_clk cycles, expected %0d and %0d", core_cycle,
               axi_cycle, CORE_RESET_CYCLES, AXI_RESET_CYCLES);
      failed = 1;
    end
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    released_cycle = core_cycle;
    released = 1;
    if (known_since >= 0) begin
      $display("fourstate: resets released at core cycle %0d, control outputs known since cycle %0d",
               released_cycle, known_since);
    end else begin
      $display("fourstate: resets released at core cycle %0d, control outputs still unknown", released_cycle);
    end

    // read STATUS in the first cycle after the reset and again later
    read_status(status);
    while (core_cycle < released_cycle + SECOND_READ_CYCLE) begin
      @(posedge axi_clk);
    end
    #(DRIVE_DELAY_NS);
    phase_ready = 1'b1;
    read_status(status);
    if (status[0] !== 1'b1) begin
      $display("fourstate: CORE_READY is not set %0d cycles after the reset", SECOND_READ_CYCLE);
      failed = 1;
    end

    // watch the outputs to the end
    while (core_cycle < released_cycle + CHECK_CYCLES) begin
      @(posedge core_clk);
      if (core_cycle % 1000 == 0) begin
        $display("fourstate: core cycle %0d, %0d unknown samples so far", core_cycle, unknown_samples);
      end
    end
    @(negedge core_clk);
    $display("fourstate: %0d core cycles checked after the reset, %0d with an unknown control output, %0d reads",
             core_cycle - released_cycle, unknown_samples, reads_done);
    if (unknown_samples == 0 && reads_done == 2 && !failed) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
