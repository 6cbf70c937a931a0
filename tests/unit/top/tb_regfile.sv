// Register file harness

`timescale 1ns / 1ps

module tb_regfile;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] SUBFRAME_COUNT = 12'h014;
  localparam logic [11:0] BIST_CTRL = 12'h020;
  localparam logic [11:0] BIST_FAIL_HI = 12'h028;
  localparam logic [11:0] ITERATION_CYCLES = 12'h02C;

  // axi_clk rises with every second core_clk edge
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = 1'b1;
      #1.0;
      axi_clk = 1'b0;
      #1.0;
    end
  end

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b1;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic        run;
  logic        warm;
  logic [7:0]  iterations;
  logic        bist_request;
  logic        bist_inject;
  logic [5:0]  bist_inject_macro;
  logic        bist_acknowledge = 1'b0;
  logic [3:0]  core_events = '0;

  int errors = 0;

  cgh_regfile dut (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .irq(irq),
    .run(run),
    .warm(warm),
    .iterations(iterations),
    .bist_request(bist_request),
    .bist_inject(bist_inject),
    .bist_inject_macro(bist_inject_macro),
    .bist_acknowledge(bist_acknowledge),
    .core_ready(1'b1),
    .busy(1'b0),
    .buffer_state0(2'd2),
    .buffer_state1(2'd1),
    .field_valid(1'b1),
    .bist_busy(1'b0),
    .bist_done(1'b1),
    .bist_fail_any(1'b0),
    .subframe_count(32'h12345678),
    .sat_count(32'h0),
    .target_errors(32'h0),
    .bist_fail(64'hA5A5_0000_0000_0001),
    .iteration_cycles(16'd8600),
    .core_events(core_events)
  );

  task automatic fail(input string text);
    if (errors < 10) $display("tb_regfile: %s", text);
    errors++;
  endtask

  // Every master signal changes at a falling edge, so the slave samples it
  // at the next rising edge without a race.
  task automatic send_address(input logic [11:0] address, input int delay);
    repeat (delay) @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr = address;
    while (!awready) @(negedge axi_clk);
    @(negedge axi_clk);
    awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge axi_clk);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    while (!wready) @(negedge axi_clk);
    @(negedge axi_clk);
    wvalid = 1'b0;
  endtask

  task automatic take_response();
    while (!(bvalid && bready)) @(negedge axi_clk);
    if (bresp !== 2'b00) fail("write response not OKAY");
    @(negedge axi_clk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int address_delay, input int data_delay);
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
    take_response();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    arvalid = 1'b1;
    araddr = address;
    while (!arready) @(negedge axi_clk);
    @(negedge axi_clk);
    arvalid = 1'b0;
    while (!(rvalid && rready)) @(negedge axi_clk);
    data = rdata;
    if (rresp !== 2'b00) fail("read response not OKAY");
    @(negedge axi_clk);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read(address, value);
    if (value !== want) fail($sformatf("%s reads %h, expected %h", what, value, want));
  endtask

  // a core event pulse of one core cycle
  task automatic core_event(input int kind, input int delay);
    repeat (delay) @(negedge core_clk);
    core_events[kind] = 1'b1;
    @(negedge core_clk);
    core_events[kind] = 1'b0;
  endtask

  // handshakes settled
  task automatic expect_idle(input string what);
    repeat (20) @(negedge axi_clk);
    if (dut.event_pending !== '0 || dut.event_waiting !== '0 || dut.event_acknowledge !== '0) begin
      fail($sformatf("%s leaves a handshake open: pending %b waiting %b acknowledge %b", what, dut.event_pending, dut.event_waiting, dut.event_acknowledge));
    end
  endtask

  // the core acknowledges a BIST request some cycles later
  int bist_runs = 0;

  always @(posedge core_clk) begin
    int wait_count;
    if (!core_rst_n) begin
      bist_acknowledge <= 1'b0;
      wait_count = 0;
    end else if (bist_request && !bist_acknowledge) begin
      wait_count++;
      if (wait_count == 30) begin
        bist_acknowledge <= 1'b1;
        bist_runs++;
        wait_count = 0;
      end
    end else if (!bist_request) begin
      bist_acknowledge <= 1'b0;
    end
  end

  // ready and valid stay low from the first edge in reset on
  logic in_reset_before = 1'b0;

  always @(posedge axi_clk) begin
    if (in_reset_before && !axi_rst_n && (awready || wready || arready || bvalid || rvalid)) begin
      fail("AXI4-Lite output high in reset");
    end
    in_reset_before <= !axi_rst_n;
  end

  // Count the starts that must each give a run: a start written while a
  // request is already waiting for its run merges with it.
  int runs_expected = 0;
  int starts_deferred = 0;

  always @(posedge axi_clk) begin
    if (dut.bist_again && !dut.bist_acknowledge) begin
      starts_deferred++;
    end
    if (axi_rst_n && dut.bist_start_write && dut.write_data[0]) begin
      if (!(dut.bist_request && !bist_acknowledge)) begin
        runs_expected++;
      end
    end
  end

  initial begin
    logic [31:0] value;

    // reset both, release the core first
    repeat (16) @(negedge axi_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    $display("tb_regfile: out of reset");

    // reset values and read-only registers
    expect_read(ID, 32'h43474801, "ID");
    expect_read(CTRL, 32'h00001900, "CTRL after reset");
    expect_read(STATUS, 32'h00000159, "STATUS");
    expect_read(SUBFRAME_COUNT, 32'h12345678, "SUBFRAME_COUNT");
    expect_read(BIST_FAIL_HI, 32'hA5A50000, "BIST_FAIL_HI");
    expect_read(ITERATION_CYCLES, 32'd8600, "ITERATION_CYCLES");
    expect_read(12'h030, 32'h0, "unmapped address");
    expect_read(12'hFFC, 32'h0, "last address");
    $display("tb_regfile: reset values checked");

    // address and data in either order, or together
    write(CTRL, 32'h00000701, 4'hF, 0, 0);
    expect_read(CTRL, 32'h00000701, "CTRL written with AW and W together");
    write(CTRL, 32'h00000802, 4'hF, 0, 5);
    expect_read(CTRL, 32'h00000802, "CTRL written with AW first");
    write(CTRL, 32'h00000903, 4'hF, 7, 0);
    expect_read(CTRL, 32'h00000903, "CTRL written with W first");
    if (run !== 1'b1 || warm !== 1'b1 || iterations !== 8'd9) fail("CTRL outputs do not follow the register");
    $display("tb_regfile: write orders checked");

    // byte strobes
    write(CTRL, 32'hFFFF_FF00, 4'b0001, 0, 0);
    expect_read(CTRL, 32'h00000900, "CTRL after a byte 0 write");
    write(CTRL, 32'hFFFF_2AFF, 4'b0010, 0, 0);
    expect_read(CTRL, 32'h00002A00, "CTRL after a byte 1 write");
    write(CTRL, 32'hFFFF_FFFF, 4'b1100, 0, 0);
    expect_read(CTRL, 32'h00002A00, "CTRL after a write of bytes 2 and 3");
    write(12'h030, 32'hFFFF_FFFF, 4'hF, 0, 0);
    write(ID, 32'h0, 4'hF, 0, 0);
    expect_read(ID, 32'h43474801, "ID after a write");
    $display("tb_regfile: strobes and read-only registers checked");

    // a read and a write arriving in the same cycle: the read sees the old value
    fork
      write(CTRL, 32'h00003300, 4'hF, 0, 0);
      expect_read(CTRL, 32'h00002A00, "CTRL read in the write's cycle");
    join
    expect_read(CTRL, 32'h00003300, "CTRL after the simultaneous write");
    $display("tb_regfile: simultaneous read and write checked");

    // each event sets its bit, irq follows the enable, a write of 1 clears
    write(IRQ_ENABLE, 32'h0000000F, 4'hF, 0, 0);
    for (int kind = 0; kind < 4; kind++) begin
      core_event(kind, 0);
      repeat (6) @(negedge axi_clk);
      expect_read(IRQ_STATUS, 32'(1 << kind), "IRQ_STATUS after one event");
      if (irq !== 1'b1) fail("irq low with a pending enabled event");
      write(IRQ_STATUS, 32'(1 << kind), 4'hF, 0, 0);
      repeat (2) @(negedge axi_clk);
      expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after a clear");
      if (irq !== 1'b0) fail("irq high after the clear");
    end
    expect_idle("single events");
    write(IRQ_ENABLE, 32'h00000002, 4'hF, 0, 0);
    core_event(0, 0);
    repeat (6) @(negedge axi_clk);
    if (irq !== 1'b0) fail("irq high for a disabled event");
    write(IRQ_STATUS, 32'h1, 4'hF, 0, 0);
    $display("tb_regfile: events and irq checked");

    // Two events of one kind at every spacing: the second is never lost
    // once the first has been seen and cleared.
    for (int spacing = 1; spacing <= 12; spacing++) begin
      fork
        core_event(1, 0);
        core_event(1, spacing);
        begin
          repeat (3) @(negedge axi_clk);
          write(IRQ_STATUS, 32'h2, 4'hF, 0, 0);
        end
      join
      repeat (10) @(negedge axi_clk);
      read(IRQ_STATUS, value);
      if (value[1] && dut.event_acknowledge[1] === 1'b0 && spacing <= 2) fail("status left set by merged events");
      write(IRQ_STATUS, 32'h2, 4'hF, 0, 0);
      expect_idle($sformatf("events %0d cycles apart", spacing));
    end
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after the spacing sweep");
    $display("tb_regfile: event spacing sweep checked");

    // AXI reset alone: registers to reset values, an event in it is reported after
    axi_rst_n = 1'b0;
    core_event(2, 3);
    repeat (8) @(negedge axi_clk);
    // a transfer offered in the first cycle after the reset ends
    fork
      write(CTRL, 32'h00000503, 4'hF, 0, 0);
      begin
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
      end
    join
    expect_read(CTRL, 32'h00000503, "CTRL written in the first cycle after AXI reset");
    expect_read(IRQ_STATUS, 32'h4, "IRQ_STATUS for an event during AXI reset");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after AXI reset");
    write(IRQ_STATUS, 32'h4, 4'hF, 0, 0);
    expect_idle("AXI reset");
    $display("tb_regfile: AXI reset alone checked");

    // core reset alone: the register file keeps its values and keeps serving
    core_rst_n = 1'b0;
    expect_read(CTRL, 32'h00000503, "CTRL during core reset");
    write(CTRL, 32'h00000603, 4'hF, 0, 0);
    repeat (8) @(negedge axi_clk);
    core_rst_n = 1'b1;
    expect_read(CTRL, 32'h00000603, "CTRL after core reset");
    expect_idle("core reset");
    $display("tb_regfile: core reset alone checked");

    // BIST start, cleared by the acknowledge
    write(BIST_CTRL, 32'h00000253, 4'b0011, 0, 0);
    if (bist_request !== 1'b1 || bist_inject !== 1'b1 || bist_inject_macro !== 6'h25) fail("BIST_CTRL outputs do not follow the register");
    wait (bist_acknowledge === 1'b1);
    repeat (4) @(negedge axi_clk);
    expect_read(BIST_CTRL, 32'h00000252, "BIST_CTRL after the run");

    // a second start at every distance from the first run's acknowledge
    for (int distance = 8; distance <= 24; distance++) begin
      fork
        write(BIST_CTRL, 32'h00000001, 4'b0001, 0, 0);
        write(BIST_CTRL, 32'h00000001, 4'b0001, distance, distance);
      join
      repeat (60) @(negedge axi_clk);
    end
    if (bist_request !== 1'b0 || bist_runs != runs_expected) begin
      fail($sformatf("%0d BIST runs for %0d starts, request %b", bist_runs, runs_expected, bist_request));
    end
    if (starts_deferred == 0) fail("no start was written during an acknowledge");
    $display("tb_regfile: BIST handshake checked, %0d runs, %0d starts held back", bist_runs, starts_deferred);

    if (errors == 0) begin
      $display("PASS tb_regfile");
    end else begin
      $display("FAIL tb_regfile: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("FAIL tb_regfile: watchdog");
    $finish;
  end

endmodule
