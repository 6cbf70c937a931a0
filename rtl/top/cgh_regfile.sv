// Register file

module cgh_regfile (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // registers are whole words, so the byte offset goes unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // command levels on axi_clk
  output logic        run,
  output logic        warm,
  output logic [7:0]  iterations,
  output logic        bist_request,
  output logic        bist_inject,
  output logic [5:0]  bist_inject_macro,
  input  logic        bist_acknowledge,

  // core status levels on core_clk
  input  logic        core_ready,
  input  logic        busy,
  input  logic [1:0]  buffer_state0,
  input  logic [1:0]  buffer_state1,
  input  logic        field_valid,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail_any,
  input  logic [31:0] subframe_count,
  input  logic [31:0] sat_count,
  input  logic [31:0] target_errors,
  input  logic [63:0] bist_fail,
  input  logic [15:0] iteration_cycles,

  // core events: subframe done, tile sent, target error, BIST done
  input  logic [3:0]  core_events
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_SUBFRAME_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_SAT_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_TARGET_ERRORS = 10'h007;
  localparam logic [9:0] ADDRESS_BIST_CTRL = 10'h008;
  localparam logic [9:0] ADDRESS_BIST_FAIL_LO = 10'h009;
  localparam logic [9:0] ADDRESS_BIST_FAIL_HI = 10'h00A;
  localparam logic [9:0] ADDRESS_ITERATION_CYCLES = 10'h00B;

  localparam logic [31:0] ID_VALUE = 32'h43474801;

  logic        slave_up;
  logic        write_address_full;
  logic [9:0]  write_address;
  logic        write_data_full;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        read_address_full;
  logic [9:0]  read_address;
  logic        write_now;
  logic [31:0] read_value;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_clear;
  logic        bist_again;
  logic        bist_start_write;

  logic [3:0]  event_waiting;
  logic [3:0]  event_pending;
  logic [3:0]  event_acknowledge;
  logic [3:0]  event_wanted;

  // core side of the event handshakes
  assign event_wanted = event_waiting | core_events;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_waiting <= '0;
      event_pending <= '0;
    end else begin
      event_pending <= (event_wanted & ~event_acknowledge) | (event_pending & ~event_acknowledge);
      event_waiting <= event_wanted & event_acknowledge;
    end
  end

  // axi side of the event handshakes
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      event_acknowledge <= '0;
    end else begin
      event_acknowledge <= event_pending;
    end
  end

  // accept a transfer only once out of reset
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      slave_up <= 1'b0;
    end else begin
      slave_up <= 1'b1;
    end
  end

  assign s_axi_awready = slave_up && !write_address_full && !s_axi_bvalid;
  assign s_axi_wready = slave_up && !write_data_full && !s_axi_bvalid;
  assign s_axi_arready = slave_up && !read_address_full && !s_axi_rvalid;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // hold address and data until both have come
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_full <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_full <= 1'b1;
      end
      if (write_now) begin
        write_address_full <= 1'b0;
        write_data_full <= 1'b0;
        s_axi_bvalid <= 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  assign write_now = write_address_full && write_data_full;

  // registers
  assign irq_clear = (write_now && write_address == ADDRESS_IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'b0;
  assign bist_start_write = write_now && write_address == ADDRESS_BIST_CTRL && write_strobe[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      run <= 1'b0;
      warm <= 1'b0;
      iterations <= 8'd25;
      irq_status <= '0;
      irq_enable <= '0;
      bist_request <= 1'b0;
      bist_again <= 1'b0;
      bist_inject <= 1'b0;
      bist_inject_macro <= '0;
      irq <= 1'b0;
    end else begin
      if (write_now && write_address == ADDRESS_CTRL) begin
        if (write_strobe[0]) begin
          run <= write_data[0];
          warm <= write_data[1];
        end
        if (write_strobe[1]) begin
          iterations <= write_data[15:8];
        end
      end

      if (write_now && write_address == ADDRESS_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[3:0];
      end

      if (write_now && write_address == ADDRESS_BIST_CTRL) begin
        if (write_strobe[0]) begin
          bist_inject <= write_data[1];
          bist_inject_macro[3:0] <= write_data[7:4];
        end
        if (write_strobe[1]) begin
          bist_inject_macro[5:4] <= write_data[9:8];
        end
      end

      // A start written while the previous acknowledge is still high is held
      // back until it falls, so that the request always returns to 0 first.
      if (bist_acknowledge) begin
        bist_request <= 1'b0;
        if (bist_start_write) begin
          bist_again <= write_data[0];
        end
      end else begin
        if (bist_start_write) begin
          bist_request <= write_data[0];
        end else begin
          bist_request <= bist_request | bist_again;
        end
        bist_again <= 1'b0;
      end

      // a new event wins over a clear in the same cycle
      irq_status <= (irq_status & ~irq_clear) | (event_pending & ~event_acknowledge);
      irq <= |(irq_status & irq_enable);
    end
  end

  // read path
  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {16'b0, iterations, 6'b0, warm, run};
      ADDRESS_STATUS: read_value = {22'b0, bist_fail_any, bist_done, bist_busy, field_valid, buffer_state1, buffer_state0, busy, core_ready};
      ADDRESS_IRQ_STATUS: read_value = {28'b0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {28'b0, irq_enable};
      ADDRESS_SUBFRAME_COUNT: read_value = subframe_count;
      ADDRESS_SAT_COUNT: read_value = sat_count;
      ADDRESS_TARGET_ERRORS: read_value = target_errors;
      ADDRESS_BIST_CTRL: read_value = {22'b0, bist_inject_macro, 2'b0, bist_inject, bist_request | bist_again};
      ADDRESS_BIST_FAIL_LO: read_value = bist_fail[31:0];
      ADDRESS_BIST_FAIL_HI: read_value = bist_fail[63:32];
      ADDRESS_ITERATION_CYCLES: read_value = {16'b0, iteration_cycles};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_address_full <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_full <= 1'b1;
      end
      if (read_address_full) begin
        read_address_full <= 1'b0;
        s_axi_rvalid <= 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr[11:2];
    end
    if (read_address_full) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
