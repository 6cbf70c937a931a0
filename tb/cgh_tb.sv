// Tilefish-CGH top-level testbench

`timescale 1ns/1ps

module cgh_tb;

  localparam int BEATS = 2048;
  localparam int SLOTS = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RESET_SETTLE_CYCLES = 9;
  localparam int RESET_TREE_CYCLES = 8;
  localparam int BIST_OPERATIONS = 5120;
  localparam int BIST_LIMIT_CYCLES = 5400;
  localparam int AXI_TIMEOUT = 400;
  localparam int MAX_ERRORS = 10;
  localparam logic [63:0] EMPTY_WORD = 64'hBAD0_BAD0_BAD0_BAD0;

  // Drive the AXI master's outputs a little after the edge. In this simulator the flops can take
  // a value that a process woken by the same clock edge assigns.
  localparam real DRIVE_DELAY_NS = 0.1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_SUBFRAME_COUNT = 12'h014;
  localparam logic [11:0] REG_SAT_COUNT = 12'h018;
  localparam logic [11:0] REG_TARGET_ERRORS = 12'h01C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h028;
  localparam logic [11:0] REG_ITERATION_CYCLES = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4347_4801;
  localparam logic [31:0] CTRL_RESET = 32'h0000_1900;

  // status and interrupt fields
  localparam logic [31:0] STATUS_CORE_READY = 32'h001;
  localparam logic [31:0] STATUS_BUSY = 32'h002;
  localparam logic [31:0] STATUS_TBUF0 = 32'h00C;
  localparam logic [31:0] STATUS_TBUF1 = 32'h030;
  localparam logic [31:0] STATUS_FIELD_VALID = 32'h040;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h080;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h100;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h200;
  localparam logic [31:0] IRQ_SUBFRAME_DONE = 32'h1;
  localparam logic [31:0] IRQ_TILE_SENT = 32'h2;
  localparam logic [31:0] IRQ_TARGET_ERROR = 32'h4;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h8;
  localparam int STATE_EMPTY = 0;
  localparam int STATE_TARGET = 1;
  localparam int STATE_PHASES = 2;

  // phase_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  // clocks and resets
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  // register port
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

  // streams
  logic target_valid;
  logic target_ready;
  logic [63:0] target_data;
  logic target_last;
  logic phase_valid;
  logic phase_ready;
  logic [63:0] phase_data;
  logic phase_last;

  // scan, held off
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

  // Read the design's outputs at the falling edge, as the next rising edge takes them. A process
  // woken by a clock edge can run after the design's flops have moved.
  logic seen_s_axi_awready;
  logic seen_s_axi_wready;
  logic seen_s_axi_bvalid;
  logic [1:0] seen_s_axi_bresp;
  logic seen_s_axi_arready;
  logic seen_s_axi_rvalid;
  logic [31:0] seen_s_axi_rdata;
  logic [1:0] seen_s_axi_rresp;
  logic seen_irq;
  logic seen_target_ready;
  logic seen_phase_valid;
  logic [63:0] seen_phase_data;
  logic seen_phase_last;

  always @(negedge core_clk) begin
    seen_s_axi_awready = s_axi_awready;
    seen_s_axi_wready = s_axi_wready;
    seen_s_axi_bvalid = s_axi_bvalid;
    seen_s_axi_bresp = s_axi_bresp;
    seen_s_axi_arready = s_axi_arready;
    seen_s_axi_rvalid = s_axi_rvalid;
    seen_s_axi_rdata = s_axi_rdata;
    seen_s_axi_rresp = s_axi_rresp;
    seen_irq = irq;
    seen_target_ready = target_ready;
    seen_phase_valid = phase_valid;
    seen_phase_data = phase_data;
    seen_phase_last = phase_last;
  end

  // ---------------------------------------------------------------------------------------------
  // Run state, reporting and random numbers

  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int errors;
  longint core_cycle;
  longint axi_cycle;
  longint watchdog_cycles;
  bit finished;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("run %s ended at core cycle %0d (%0.1f us)", test_name, core_cycle, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("MISMATCH at core cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endfunction

  function automatic void check_value(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s is %08h, expected %08h", what, seen, expected));
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // stop a run that hangs
  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Bench cases

  logic [63:0] target_words [SLOTS * BEATS];
  logic [63:0] phase_words [SLOTS * BEATS];
  int case_subframes;
  int case_iterations [SLOTS];
  int case_warm [SLOTS];
  int expect_saturated [SLOTS];
  int expect_field_valid [SLOTS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // read one file of 2048 beats into a slot
  function automatic void read_beats(string path, bit phases, int slot);
    int base;
    base = slot * BEATS;
    if (!file_exists(path)) begin
      fail($sformatf("bench case file %s is missing", path));
      return;
    end
    for (int k = 0; k < BEATS; k++) begin
      if (phases) begin
        phase_words[base + k] = EMPTY_WORD;
      end else begin
        target_words[base + k] = EMPTY_WORD;
      end
    end
    if (phases) begin
      $readmemh(path, phase_words, base, base + BEATS - 1);
    end else begin
      $readmemh(path, target_words, base, base + BEATS - 1);
    end
    if ((phases ? phase_words[base + BEATS - 1] : target_words[base + BEATS - 1]) === EMPTY_WORD) begin
      fail($sformatf("bench case file %s holds fewer than %0d beats", path, BEATS));
    end
  endfunction

  int table_values [SLOTS][4];

  // read the numbered lines of a case description into table_values
  function automatic int read_table(string path, int columns);
    int handle;
    int count;
    int fields;
    int numbers [4];
    string line;
    string word;
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("bench case file %s is missing", path));
      return 0;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if (columns == 4) begin
        fields = $sscanf(line, "%d %s %d %d", numbers[0], word, numbers[2], numbers[3]);
      end else begin
        fields = $sscanf(line, "%d %d %d %d", numbers[0], numbers[1], numbers[2], numbers[3]);
      end
      if (fields == 4 && numbers[0] == count && count < SLOTS) begin
        for (int i = 0; i < 4; i++) begin
          table_values[count][i] = numbers[i];
        end
        count++;
      end else begin
        fail($sformatf("%s: cannot read the line '%s'", path, line));
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // load a case into slots first_slot onwards
  function automatic void load_case(string name, int first_slot);
    int count;
    string folder;
    folder = {"tests/cases/", name};
    count = read_table({folder, "/case.txt"}, 4);
    if (count == 0) begin
      fail($sformatf("bench case %s lists no sub-frame", name));
    end
    case_subframes = count;
    for (int k = 0; k < count && first_slot + k < SLOTS; k++) begin
      case_iterations[first_slot + k] = table_values[k][2];
      case_warm[first_slot + k] = table_values[k][3];
      read_beats($sformatf("%s/target_%0d.hex", folder, k), 0, first_slot + k);
      read_beats($sformatf("%s/phase_%0d.hex", folder, k), 1, first_slot + k);
    end
    count = read_table({folder, "/expect.txt"}, 5);
    for (int k = 0; k < count && first_slot + k < SLOTS; k++) begin
      expect_saturated[first_slot + k] = table_values[k][2];
      expect_field_valid[first_slot + k] = table_values[k][3];
    end
    note($sformatf("case %s: %0d sub-frames", name, case_subframes));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Target source: sends queued targets, restarts nothing on its own after a core reset

  typedef struct {
    int slot;        // target slot, or -1 for beats of random data
    int beats;
    int last_beat;   // beat that carries target_last, -1 for none
  } source_job_t;

  source_job_t source_jobs [$];
  source_job_t source_job;
  bit source_active;
  int source_beat;
  int source_gap_percent;
  int source_jobs_done;
  int source_jobs_aborted;
  longint target_beats_accepted;
  longint last_target_accept_cycle;
  longint first_beat_accept_cycle;
  longint job_start_cycles [$];
  bit source_reset_seen;

  function automatic void send_target(int slot, int beats = BEATS, int last_beat = BEATS - 1);
    source_job_t job;
    job.slot = slot;
    job.beats = beats;
    job.last_beat = last_beat;
    source_jobs.push_back(job);
  endfunction

  function automatic logic [63:0] source_word(source_job_t job, int beat);
    if (job.slot < 0) begin
      return {next_random(), next_random()};
    end
    return target_words[job.slot * BEATS + (beat % BEATS)];
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (source_active) begin
        source_jobs_aborted++;
      end
      if (!source_reset_seen) begin
        source_jobs.delete();
      end
      source_reset_seen = 1;
      source_active = 0;
      target_valid <= 1'b0;
      target_data <= {next_random(), next_random()};
      target_last <= next_random() % 2;
    end else begin
      source_reset_seen = 0;

      // count the beat taken at this edge
      if (source_active && target_valid && seen_target_ready) begin
        target_beats_accepted++;
        last_target_accept_cycle = core_cycle;
        if (source_beat == 0) begin
          first_beat_accept_cycle = core_cycle;
          job_start_cycles.push_back(core_cycle);
        end
        source_beat++;
        if (source_beat == source_job.beats) begin
          source_active = 0;
          source_jobs_done++;
        end
      end

      // take the next job
      if (!source_active && source_jobs.size() > 0) begin
        source_job = source_jobs.pop_front();
        source_active = 1;
        source_beat = 0;
      end

      // offer a beat, hold it, or pause
      if (source_active && target_valid && !seen_target_ready) begin
        target_valid <= 1'b1;
      end else if (source_active && (source_gap_percent == 0 || random_range(0, 99) >= source_gap_percent)) begin
        target_valid <= 1'b1;
        target_data <= source_word(source_job, source_beat);
        target_last <= (source_beat == source_job.last_beat);
      end else begin
        target_valid <= 1'b0;
        target_data <= {next_random(), next_random()};
        target_last <= next_random() % 2;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Phase sink: checks every beat against the expected tiles in order

  int expected_tiles [$];
  int sink_beat;
  int tiles_received;
  longint phase_beats_total;
  longint last_phase_beat_cycle;
  longint tile_end_cycle [$];
  longint tile_start_cycle [$];
  int ready_mode;
  int ready_run;
  int ready_stall_percent;
  bit core_reset_seen;

  function automatic void expect_tile(int slot);
    expected_tiles.push_back(slot);
  endfunction

  // next phase_ready: runs of random length, some with single-cycle drops inside bursts
  function automatic logic next_ready();
    if (ready_mode == READY_ALWAYS) begin
      return 1'b1;
    end
    if (ready_mode == READY_HOLD) begin
      return 1'b0;
    end
    if (ready_run <= 0) begin
      ready_run = random_range(20, 600);
      case (random_range(0, 4))
        0: ready_stall_percent = 0;
        1: ready_stall_percent = 20;
        2: ready_stall_percent = 60;
        3: ready_stall_percent = 100;
        default: ready_stall_percent = -1;
      endcase
    end
    ready_run--;

    // pattern -1: long holds broken by short bursts with one-cycle drops
    if (ready_stall_percent < 0) begin
      return (ready_run % 64) >= 40 && (ready_run % 64) != 50 && (ready_run % 64) != 47;
    end
    return random_range(0, 99) >= ready_stall_percent;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!core_reset_seen && sink_beat > 0) begin
        note($sformatf("core reset drops a tile after %0d beats", sink_beat));
      end
      if (!core_reset_seen) begin
        expected_tiles.delete();
      end
      core_reset_seen = 1;
      sink_beat = 0;
    end else begin
      core_reset_seen = 0;

      // take and check a beat
      if (seen_phase_valid && phase_ready) begin
        phase_beats_total++;
        last_phase_beat_cycle = core_cycle;
        if (expected_tiles.size() == 0) begin
          fail($sformatf("phase beat %08h_%08h left with no tile due", seen_phase_data[63:32], seen_phase_data[31:0]));
        end else begin
          if (seen_phase_data !== phase_words[expected_tiles[0] * BEATS + sink_beat]) begin
            fail($sformatf("tile %0d beat %0d (row %0d, columns %0d..%0d): phase_data %016h, expected %016h",
                           tiles_received, sink_beat, sink_beat / 16, 8 * (sink_beat % 16), 8 * (sink_beat % 16) + 7,
                           seen_phase_data, phase_words[expected_tiles[0] * BEATS + sink_beat]));
          end
          if (sink_beat == 0) begin
            tile_start_cycle.push_back(core_cycle);
          end
          if (seen_phase_last !== (sink_beat == BEATS - 1)) begin
            fail($sformatf("tile %0d beat %0d: phase_last is %0b", tiles_received, sink_beat, seen_phase_last));
          end
          sink_beat++;
          if (sink_beat == BEATS) begin
            sink_beat = 0;
            void'(expected_tiles.pop_front());
            tile_end_cycle.push_back(core_cycle);
            tiles_received++;
            note($sformatf("tile %0d received and checked", tiles_received - 1));
          end
        end
      end
    end
    phase_ready <= next_ready();
  end

  // ---------------------------------------------------------------------------------------------
  // Ports in reset: no transfer while the logic behind them is in reset

  int core_reset_age;
  int core_release_age;
  int axi_reset_age;
  int axi_release_age;
  longint core_release_cycle;
  longint axi_release_cycle;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_age++;
      core_release_age = 0;
    end else begin
      if (core_reset_age > 0) begin
        core_release_cycle = core_cycle;
      end
      core_reset_age = 0;
      if (core_release_age < 1000) begin
        core_release_age++;
      end
    end
    if (core_reset_age >= RESET_SETTLE_CYCLES || (core_release_age > 0 && core_release_age <= RESET_TREE_CYCLES)) begin
      if (seen_target_ready !== 1'b0) begin
        fail($sformatf("target_ready is %b while the core is in reset", seen_target_ready));
      end
      if (seen_phase_valid !== 1'b0) begin
        fail($sformatf("phase_valid is %b while the core is in reset", seen_phase_valid));
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_reset_age++;
      axi_release_age = 0;
    end else begin
      if (axi_reset_age > 0) begin
        axi_release_cycle = axi_cycle;
      end
      axi_reset_age = 0;
      if (axi_release_age < 1000) begin
        axi_release_age++;
      end
    end
    if (axi_reset_age >= 5 || (axi_release_age > 0 && axi_release_age <= 2)) begin
      if ({seen_s_axi_awready, seen_s_axi_wready, seen_s_axi_bvalid, seen_s_axi_arready, seen_s_axi_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite outputs awready %b wready %b bvalid %b arready %b rvalid %b while the register file is in reset",
                       seen_s_axi_awready, seen_s_axi_wready, seen_s_axi_bvalid, seen_s_axi_arready, seen_s_axi_rvalid));
      end
      if (axi_reset_age >= 5 && seen_irq !== 1'b0) begin
        fail("irq is high while the register file is in reset");
      end
    end

    // one write and one read open at a time
    if (axi_rst_n && axi_release_age > 2) begin
      if (seen_s_axi_bvalid === 1'b1 && (seen_s_axi_awready !== 1'b0 || seen_s_axi_wready !== 1'b0)) begin
        fail($sformatf("awready %b wready %b while a write response is open", seen_s_axi_awready, seen_s_axi_wready));
      end
      if (seen_s_axi_rvalid === 1'b1 && seen_s_axi_arready !== 1'b0) begin
        fail("arready high while read data is open");
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master: one write and one read at a time, either may be cut by an axi reset

  bit write_busy;
  bit read_busy;
  longint write_aw_cycle;
  longint write_w_cycle;
  longint read_ar_cycle;
  longint read_r_cycle;
  longint write_b_cycle;
  int bready_delay;
  int rready_delay;

  // offer one address or data beat until taken; false when an axi reset cuts it
  task automatic axi_offer(input int delay, input bit is_address, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output bit taken, output longint taken_cycle);
    int waited;
    taken = 0;
    taken_cycle = -1;
    for (int i = 0; i < delay && axi_rst_n; i++) begin
      @(posedge axi_clk);
    end
    if (!axi_rst_n) begin
      return;
    end
    if (is_address) begin
      s_axi_awvalid <= #(DRIVE_DELAY_NS) 1'b1;
      s_axi_awaddr <= #(DRIVE_DELAY_NS) address;
    end else begin
      s_axi_wvalid <= #(DRIVE_DELAY_NS) 1'b1;
      s_axi_wdata <= #(DRIVE_DELAY_NS) data;
      s_axi_wstrb <= #(DRIVE_DELAY_NS) strobe;
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      taken = axi_rst_n && ((is_address ? seen_s_axi_awready : seen_s_axi_wready) === 1'b1);
    end while (!taken && axi_rst_n && waited < AXI_TIMEOUT);
    taken_cycle = axi_cycle;
    if (is_address) begin
      s_axi_awvalid <= #(DRIVE_DELAY_NS) 1'b0;
      s_axi_awaddr <= #(DRIVE_DELAY_NS) 12'(next_random());
    end else begin
      s_axi_wvalid <= #(DRIVE_DELAY_NS) 1'b0;
      s_axi_wdata <= #(DRIVE_DELAY_NS) next_random();
      s_axi_wstrb <= #(DRIVE_DELAY_NS) 4'(next_random());
    end
  endtask

  // write, with the address and data offered after their own delays
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, output bit done);
    bit address_taken;
    bit data_taken;
    int waited;
    done = 0;
    if (!axi_rst_n) begin
      return;
    end
    while (write_busy) @(posedge axi_clk);
    write_busy = 1;
    @(posedge axi_clk);
    fork
      axi_offer(aw_delay, 1, address, data, strobe, address_taken, write_aw_cycle);
      axi_offer(w_delay, 0, address, data, strobe, data_taken, write_w_cycle);
    join

    // response
    if (address_taken && data_taken) begin
      for (int i = 0; i < bready_delay && axi_rst_n; i++) begin
        @(posedge axi_clk);
      end
      if (axi_rst_n) begin
        s_axi_bready <= #(DRIVE_DELAY_NS) 1'b1;
        waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
        end while (!(seen_s_axi_bvalid === 1'b1) && axi_rst_n && waited < AXI_TIMEOUT);
        s_axi_bready <= #(DRIVE_DELAY_NS) 1'b0;
        write_b_cycle = axi_cycle;
        if (axi_rst_n && waited < AXI_TIMEOUT) begin
          done = 1;
          if (seen_s_axi_bresp !== 2'b00) begin
            fail($sformatf("write of %03h answered bresp %b", address, seen_s_axi_bresp));
          end
        end
      end
    end
    if (!done && axi_rst_n) begin
      fail($sformatf("write of %08h to %03h did not complete", data, address));
    end
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int waited;
    done = 0;
    data = 32'hDEAD_DEAD;
    if (!axi_rst_n) begin
      return;
    end
    while (read_busy) @(posedge axi_clk);
    read_busy = 1;
    @(posedge axi_clk);
    if (axi_rst_n) begin
      s_axi_arvalid <= #(DRIVE_DELAY_NS) 1'b1;
      s_axi_araddr <= #(DRIVE_DELAY_NS) address;
      waited = 0;
      do begin
        @(posedge axi_clk);
        waited++;
      end while (!(seen_s_axi_arready === 1'b1) && axi_rst_n && waited < AXI_TIMEOUT);
      read_ar_cycle = axi_cycle;
      s_axi_arvalid <= #(DRIVE_DELAY_NS) 1'b0;
      s_axi_araddr <= #(DRIVE_DELAY_NS) 12'(next_random());
      for (int i = 0; i < rready_delay && axi_rst_n; i++) begin
        @(posedge axi_clk);
      end
      if (axi_rst_n && waited < AXI_TIMEOUT) begin
        s_axi_rready <= #(DRIVE_DELAY_NS) 1'b1;
        waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
        end while (!(seen_s_axi_rvalid === 1'b1) && axi_rst_n && waited < AXI_TIMEOUT);
        s_axi_rready <= #(DRIVE_DELAY_NS) 1'b0;
        read_r_cycle = axi_cycle;
        if (axi_rst_n && waited < AXI_TIMEOUT) begin
          data = seen_s_axi_rdata;
          done = 1;
          if (seen_s_axi_rresp !== 2'b00) begin
            fail($sformatf("read of %03h answered rresp %b", address, seen_s_axi_rresp));
          end
        end
      end
    end
    if (!done && axi_rst_n) begin
      fail($sformatf("read of %03h did not complete", address));
    end
    read_busy = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit done;
    axi_write(address, data, strobe, 0, 0, done);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axi_read(address, data, done);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] ctrl_value(bit run, bit warm, int iterations);
    return {16'b0, 8'(iterations), 6'b0, warm, run};
  endfunction

  function automatic int tbuf_state(logic [31:0] status, int buffer);
    return buffer == 0 ? int'(status[3:2]) : int'(status[5:4]);
  endfunction

  // poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_cycles, input string what);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
      if (core_cycle - start > max_cycles) begin
        fail($sformatf("waited %0d cycles for %s; STATUS is %08h", max_cycles, what, status));
        return;
      end
      repeat (8) @(posedge axi_clk);
    end
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] value, input int max_cycles, input string what);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      read_register(address, data);
      if (data == value) begin
        return;
      end
      if (core_cycle - start > max_cycles) begin
        fail($sformatf("waited %0d cycles for %s; register %03h is %08h", max_cycles, what, address, data));
        return;
      end
      repeat (8) @(posedge axi_clk);
    end
  endtask

  // wait for seen_irq, give the core cycle at which it was seen high
  task automatic wait_irq(input int max_cycles, input string what, output longint seen_cycle);
    longint start;
    start = core_cycle;
    seen_cycle = -1;
    forever begin
      @(posedge axi_clk);
      if (seen_irq === 1'b1) begin
        seen_cycle = core_cycle;
        return;
      end
      if (core_cycle - start > max_cycles) begin
        fail($sformatf("waited %0d cycles for irq (%s)", max_cycles, what));
        return;
      end
    end
  endtask

  // read and clear the interrupt bits that are due
  task automatic take_irq(input logic [31:0] expected);
    logic [31:0] status;
    read_register(REG_IRQ_STATUS, status);
    if ((status & expected) !== expected) begin
      fail($sformatf("IRQ_STATUS is %08h, expected bits %08h set", status, expected));
    end
    write_register(REG_IRQ_STATUS, expected);
    repeat (3) @(posedge axi_clk);
    if (seen_irq !== 1'b0) begin
      fail("irq stays high after its status bits were cleared");
    end
  endtask

  task automatic wait_tiles(input int count, input int max_cycles);
    longint start;
    start = core_cycle;
    while (tiles_received < count) begin
      @(posedge core_clk);
      if (core_cycle - start > max_cycles) begin
        fail($sformatf("waited %0d cycles for tile %0d; %0d beats of it arrived", max_cycles, count - 1, sink_beat));
        return;
      end
    end
  endtask

  // wait until part of the tile being read out has arrived
  task automatic wait_beats(input int tile, input int beats, input int max_cycles);
    longint start;
    start = core_cycle;
    while (tiles_received < tile || (tiles_received == tile && sink_beat < beats)) begin
      @(posedge core_clk);
      if (core_cycle - start > max_cycles) begin
        fail($sformatf("waited %0d cycles for beat %0d of tile %0d", max_cycles, beats, tile));
        return;
      end
    end
  endtask

  // wait until every queued target has been taken
  task automatic wait_source_idle(input int max_cycles);
    longint start;
    start = core_cycle;
    while (source_active || source_jobs.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > max_cycles) begin
        fail($sformatf("waited %0d cycles for the targets to be taken; beat %0d of one waits", max_cycles, source_beat));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets: asserted and released between clock edges, since the pins are asynchronous

  // a core falling edge just before an axi rising edge
  task automatic to_axi_release_point();
    @(negedge core_clk);
    if (axi_clk !== 1'b0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  // release after the minimum length, counted in rising edges while low
  task automatic release_core_reset(input int held);
    repeat (CORE_RESET_CYCLES - held) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    release_core_reset(0);
  endtask

  // axi reset of eight axi periods, one core period longer when it starts mid-period
  task automatic axi_reset_pulse();
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    repeat (2 * AXI_RESET_CYCLES) @(negedge core_clk);
    if (axi_clk !== 1'b0) begin
      @(negedge core_clk);
    end
    axi_rst_n = 1'b1;
  endtask

  // both resets at their minimum length, each after its own delay
  task automatic both_resets(input int core_delay, input int axi_delay);
    fork
      begin
        repeat (core_delay) @(negedge core_clk);
        core_reset_pulse();
      end
      begin
        repeat (axi_delay) @(negedge core_clk);
        axi_reset_pulse();
      end
    join
  endtask

  task automatic wait_core_ready();
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 400, "CORE_READY");
  endtask

  // read STATUS without a break until stopped, or until an axi reset
  bit polling;

  task automatic poll_status();
    logic [31:0] data;
    bit done;
    while (polling) begin
      if (axi_rst_n) begin
        axi_read(REG_STATUS, data, done);
      end else begin
        @(posedge axi_clk);
      end
    end
  endtask

  // the first accesses after a reset: an AXI read and write offered together
  task automatic first_accesses(input logic [31:0] irq_enable, input bit after_axi_reset, output logic [31:0] read_value);
    bit read_done;
    bit write_done;
    fork
      axi_read(REG_STATUS, read_value, read_done);
      axi_write(REG_IRQ_ENABLE, irq_enable, 4'hF, 0, 0, write_done);
    join
    if (after_axi_reset && (read_ar_cycle - axi_release_cycle > 9 || write_aw_cycle - axi_release_cycle > 9
        || write_w_cycle - axi_release_cycle > 9)) begin
      fail($sformatf("the AXI4-Lite readies took %0d, %0d and %0d axi cycles after the reset to take the first access",
                     read_ar_cycle - axi_release_cycle, write_aw_cycle - axi_release_cycle,
                     write_w_cycle - axi_release_cycle));
    end
  endtask

  // send a one-beat target with target_last, give the cycle it was taken
  task automatic target_error(output longint accept_cycle);
    longint taken_before;
    taken_before = target_beats_accepted;
    send_target(0, 1, 0);
    while (target_beats_accepted == taken_before) @(posedge core_clk);
    accept_cycle = last_target_accept_cycle;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // three sub-frames back to back, throughput and the power window
  task automatic run_workload();
    longint done_cycle [3];
    real done_ns [3];
    longint span [3];
    int iteration_cycles;
    int irq_iteration;
    int overhead_cycles;
    logic [31:0] data;

    watchdog_cycles = 160000;
    load_case("workload", 0);
    if (case_subframes != 3 || case_iterations[2] == case_iterations[1]) begin
      fail("case workload must have three sub-frames, the last two of different lengths");
      return;
    end
    write_register(REG_IRQ_ENABLE, IRQ_SUBFRAME_DONE);
    for (int k = 0; k < 3; k++) begin
      send_target(k);
      expect_tile(k);
    end

    // start sub-frame 0 on the first target
    wait_status(STATUS_TBUF0, STATE_TARGET << 2, 4 * BEATS, "target 0 loaded");
    write_register(REG_CTRL, ctrl_value(1, case_warm[0], case_iterations[0]));
    wait_status(STATUS_BUSY, STATUS_BUSY, 2000, "sub-frame 0 to start");
    write_register(REG_CTRL, ctrl_value(1, case_warm[1], case_iterations[1]));

    // take each sub-frame's end at seen_irq
    for (int k = 0; k < 3; k++) begin
      wait_irq(60000, $sformatf("end of sub-frame %0d", k), done_cycle[k]);
      done_ns[k] = $realtime;
      take_irq(IRQ_SUBFRAME_DONE);
      expect_register(REG_SUBFRAME_COUNT, k + 1);
      expect_register(REG_SAT_COUNT, expect_saturated[k]);
      expect_register(REG_STATUS, expect_field_valid[k] ? STATUS_FIELD_VALID : 0, STATUS_FIELD_VALID);
      note($sformatf("sub-frame %0d ended", k));
      if (k == 0) begin
        repeat (2000) @(posedge axi_clk);
        expect_register(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
        write_register(REG_CTRL, ctrl_value(1, case_warm[2], case_iterations[2]));
      end
    end
    wait_tiles(3, 40000);

    // iteration length from the two sub-frames that followed back to back, at the phase stream's
    // first beats (each tile leaves a fixed time after its sub-frame ends) and at irq
    span[1] = tile_start_cycle[1] - tile_start_cycle[0];
    span[2] = tile_start_cycle[2] - tile_start_cycle[1];
    iteration_cycles = int'((span[2] - span[1]) / (case_iterations[2] - case_iterations[1]));
    overhead_cycles = int'(span[1]) - case_iterations[1] * iteration_cycles;
    irq_iteration = int'((done_cycle[2] - 2 * done_cycle[1] + done_cycle[0]) / (case_iterations[2] - case_iterations[1]));
    read_register(REG_ITERATION_CYCLES, data);
    note($sformatf("sub-frames 1 and 2 took %0d and %0d cycles; irq gives %0d cycles an iteration, ITERATION_CYCLES %0d",
                   span[1], span[2], irq_iteration, data));
    if (irq_iteration < iteration_cycles - 2 || irq_iteration > iteration_cycles + 2) begin
      fail($sformatf("irq gives %0d cycles an iteration, the phase stream %0d", irq_iteration, iteration_cycles));
    end
    if (int'(data) != iteration_cycles) begin
      fail($sformatf("ITERATION_CYCLES reads %0d, the pins give %0d", data, iteration_cycles));
    end
    expect_register(REG_TARGET_ERRORS, 0);
    expect_register(REG_STATUS, STATUS_CORE_READY | STATUS_FIELD_VALID, STATUS_CORE_READY | STATUS_BUSY | STATUS_TBUF0
                    | STATUS_TBUF1 | STATUS_FIELD_VALID);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE subframe_overhead_cycles %0d", overhead_cycles);
    $display("FIGURE busy_start_ns %0d", longint'(done_ns[0] + (overhead_cycles + 64) * u_clocks.period_ns));
    $display("FIGURE busy_end_ns %0d", longint'(done_ns[2] - 256 * u_clocks.period_ns));
  endtask

  // random stalls on both streams, every beat checked
  task automatic run_stalls(input int tiles);
    watchdog_cycles = 40000 + 45000 * tiles;
    load_case("single", 0);
    source_gap_percent = 40;
    ready_mode = READY_RANDOM;
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    for (int k = 0; k < tiles; k++) begin
      send_target(0);
      expect_tile(0);
    end
    wait_tiles(tiles, 45000 * tiles);
    wait_source_idle(1000);
    expect_register(REG_SUBFRAME_COUNT, tiles);
    expect_register(REG_TARGET_ERRORS, 0);
  endtask

  // core reset alone in the middle of a readout, a held target and AXI polling
  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] ctrl;
    watchdog_cycles = 100000;
    load_case("single", 0);
    ctrl = ctrl_value(1, 0, case_iterations[0]);
    write_register(REG_CTRL, ctrl);
    write_register(REG_IRQ_ENABLE, IRQ_TILE_SENT);
    send_target(0);
    send_target(0);
    send_target(0);
    expect_tile(0);
    expect_tile(0);
    wait_beats(0, random_range(64, 1800), 40000);

    // reset while AXI reads go on; the stream offer and AXI accesses come in the first cycle after it
    polling = 1;
    fork
      poll_status();
      begin
        repeat (random_range(0, 7)) @(negedge core_clk);
        assert_core_reset();
        repeat (4) @(posedge core_clk);
        polling = 0;
        release_core_reset(4);
        send_target(0);
        first_accesses(IRQ_TILE_SENT | IRQ_SUBFRAME_DONE, 0, status);
      end
    join
    if ((status & ~STATUS_CORE_READY) !== 0) begin
      fail($sformatf("STATUS reads %08h in the first cycle after a core reset, not its reset value", status));
    end

    // target_ready back with the reset-done flag
    while (job_start_cycles.size() == 0 || job_start_cycles[job_start_cycles.size() - 1] < core_release_cycle) begin
      @(posedge core_clk);
      if (core_cycle - core_release_cycle > 40) begin
        break;
      end
    end
    if (job_start_cycles[job_start_cycles.size() - 1] - core_release_cycle > 17) begin
      fail($sformatf("the beat offered in the first cycle after a core reset waited %0d cycles",
                     job_start_cycles[job_start_cycles.size() - 1] - core_release_cycle));
    end

    // axi registers kept, core state back to reset values
    expect_register(REG_CTRL, ctrl);
    expect_register(REG_IRQ_ENABLE, IRQ_TILE_SENT | IRQ_SUBFRAME_DONE);
    wait_core_ready();
    expect_register(REG_SUBFRAME_COUNT, 0);
    expect_register(REG_TARGET_ERRORS, 0);
    expect_register(REG_STATUS, STATUS_CORE_READY, STATUS_CORE_READY | STATUS_BUSY | STATUS_TBUF0 | STATUS_TBUF1
                    | STATUS_FIELD_VALID | STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL);

    // the engine comes back
    expect_tile(0);
    wait_tiles(1, 40000);
    wait_source_idle(100);
    expect_register(REG_SUBFRAME_COUNT, 1);
    expect_register(REG_IRQ_STATUS, IRQ_SUBFRAME_DONE | IRQ_TILE_SENT);
  endtask

  // axi reset alone in the middle of a sub-frame and AXI polling
  task automatic run_axi_reset();
    logic [31:0] data;
    watchdog_cycles = 100000;
    load_case("single", 0);
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    send_target(0);
    send_target(0);
    expect_tile(0);
    expect_tile(0);
    wait_status(STATUS_BUSY, STATUS_BUSY, 4 * BEATS, "sub-frame 0 to start");
    repeat (random_range(200, 3000)) @(posedge core_clk);

    // reset while AXI reads go on
    polling = 1;
    fork
      poll_status();
      begin
        repeat (random_range(0, 3)) @(negedge core_clk);
        fork
          axi_reset_pulse();
          begin
            repeat (6) @(negedge core_clk);
            polling = 0;
          end
        join
        first_accesses(IRQ_TILE_SENT, 1, data);
      end
    join
    check_value("STATUS in the first cycle after an axi reset", data & (STATUS_CORE_READY | STATUS_BUSY),
                STATUS_CORE_READY | STATUS_BUSY);
    expect_register(REG_IRQ_ENABLE, IRQ_TILE_SENT);
    expect_register(REG_CTRL, CTRL_RESET);
    expect_register(REG_BIST_CTRL, 0);

    // the running sub-frame ends and is read out, the next does not start
    wait_tiles(1, 40000);
    repeat (8) @(posedge axi_clk);
    if (seen_irq !== 1'b1) begin
      fail("no irq for the tile sent after an axi reset");
    end
    expect_register(REG_IRQ_STATUS, IRQ_TILE_SENT, IRQ_TILE_SENT);
    write_register(REG_IRQ_STATUS, '1);
    expect_register(REG_SUBFRAME_COUNT, 1);
    expect_register(REG_STATUS, STATUS_CORE_READY | (STATE_TARGET << 4), STATUS_CORE_READY | STATUS_BUSY | STATUS_TBUF0
                    | STATUS_TBUF1);

    // RUN again starts the loaded target
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    wait_register(REG_SUBFRAME_COUNT, 2, 30000, "sub-frame 1 after RUN");
    wait_beats(1, 256, 20000);
  endtask

  // both resets from a random state, then resets swept across register writes and events
  task automatic run_resets();
    logic [31:0] data;
    longint accept_cycle;
    longint reset_cycle;
    int event_count;
    watchdog_cycles = 160000;
    load_case("single", 0);

    // both at minimum length from a random state
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    write_register(REG_IRQ_ENABLE, '1);
    send_target(0);
    send_target(0);
    send_target(0);
    expect_tile(0);
    expect_tile(0);
    repeat (random_range(500, 20000)) @(posedge core_clk);
    note("both resets");
    both_resets(random_range(0, 8), random_range(0, 8));
    first_accesses(IRQ_TARGET_ERROR, 1, data);
    expect_register(REG_CTRL, CTRL_RESET);
    expect_register(REG_IRQ_ENABLE, IRQ_TARGET_ERROR);
    wait_core_ready();
    expect_register(REG_IRQ_STATUS, 0);
    expect_register(REG_SUBFRAME_COUNT, 0);
    expect_register(REG_STATUS, STATUS_CORE_READY, '1);
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    send_target(0);
    expect_tile(0);
    wait_tiles(tiles_received + 1, 40000);

    // core reset across the transfer of a command: BIST start acts after the reset
    write_register(REG_CTRL, ctrl_value(0, 0, 1));
    for (int offset = -3; offset <= 4; offset++) begin
      fork
        write_register(REG_BIST_CTRL, 32'h1);
        begin
          @(posedge axi_clk);
          while (!(s_axi_wvalid && seen_s_axi_wready === 1'b1)) @(posedge axi_clk);
          repeat (offset + 3) @(posedge core_clk);
          core_reset_pulse();
        end
      join
      wait_core_ready();
      wait_status(STATUS_BIST_DONE | STATUS_BIST_BUSY, STATUS_BIST_DONE, BIST_LIMIT_CYCLES + 400,
                  $sformatf("BIST after a core reset at offset %0d", offset));
      expect_register(REG_BIST_CTRL, 0);
      expect_register(REG_BIST_FAIL_LO, 0);
      expect_register(REG_BIST_FAIL_HI, 0);
    end
    write_register(REG_IRQ_STATUS, '1);
    write_register(REG_IRQ_ENABLE, IRQ_TARGET_ERROR);
    expect_register(REG_TARGET_ERRORS, 0);

    // axi reset across an event: one that comes well inside the reset is reported after it
    event_count = 0;
    for (int offset = -12; offset <= 14; offset++) begin
      @(posedge axi_clk);
      fork
        begin
          repeat (offset > 0 ? offset : 0) @(posedge core_clk);
          target_error(accept_cycle);
        end
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge core_clk);
          reset_cycle = core_cycle;
          axi_reset_pulse();
        end
      join
      event_count++;
      repeat (16) @(posedge axi_clk);
      read_register(REG_IRQ_STATUS, data);
      if (accept_cycle >= reset_cycle + 10 && data !== IRQ_TARGET_ERROR) begin
        fail($sformatf("a target error %0d cycles into an axi reset left IRQ_STATUS %08h", accept_cycle - reset_cycle, data));
      end else if ((data & ~IRQ_TARGET_ERROR) !== 0) begin
        fail($sformatf("IRQ_STATUS %08h after an axi reset across a target error", data));
      end
      write_register(REG_IRQ_STATUS, data);
      repeat (16) @(posedge axi_clk);
      expect_register(REG_IRQ_STATUS, 0);
      expect_register(REG_TARGET_ERRORS, event_count);
      write_register(REG_IRQ_ENABLE, IRQ_TARGET_ERROR);
    end

    // core reset across an event: reported at most once, nothing made up
    for (int offset = 0; offset <= 10; offset++) begin
      @(posedge axi_clk);
      target_error(accept_cycle);
      repeat (offset) @(posedge core_clk);
      core_reset_pulse();
      wait_core_ready();
      repeat (16) @(posedge axi_clk);
      read_register(REG_IRQ_STATUS, data);
      if ((data & ~IRQ_TARGET_ERROR) !== 0) begin
        fail($sformatf("IRQ_STATUS %08h after a core reset across a target error", data));
      end
      write_register(REG_IRQ_STATUS, data);
      repeat (16) @(posedge axi_clk);
      expect_register(REG_IRQ_STATUS, 0);
      expect_register(REG_TARGET_ERRORS, 0);
    end

    // axi reset across a register write: the register holds its reset value after it
    for (int offset = -3; offset <= 3; offset++) begin
      bit done;
      fork
        axi_write(REG_CTRL, ctrl_value(0, 1, 7), 4'hF, 3, 3, done);
        begin
          repeat (5 + offset) @(posedge axi_clk);
          axi_reset_pulse();
        end
      join
      expect_register(REG_CTRL, CTRL_RESET);
      write_register(REG_CTRL, ctrl_value(0, 1, 5));
      expect_register(REG_CTRL, ctrl_value(0, 1, 5));
    end
  endtask

  // every register, strobes, channel order, seen_irq
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] current;
    logic [11:0] unmapped [8];
    bit read_done;
    bit write_done;
    longint accept_cycle;
    watchdog_cycles = 40000;

    // reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, CTRL_RESET);
    expect_register(REG_STATUS, STATUS_CORE_READY);
    expect_register(REG_IRQ_STATUS, 0);
    expect_register(REG_IRQ_ENABLE, 0);
    expect_register(REG_SUBFRAME_COUNT, 0);
    expect_register(REG_SAT_COUNT, 0);
    expect_register(REG_TARGET_ERRORS, 0);
    expect_register(REG_BIST_CTRL, 0);
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);
    expect_register(REG_ITERATION_CYCLES, 0);
    if (seen_irq !== 1'b0) begin
      fail("irq is high after reset");
    end

    // read-write fields, unused bits read 0
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h0000_FF02);
    write_register(REG_CTRL, 32'h0000_0000);
    expect_register(REG_CTRL, 32'h0000_0000);
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h0000_000F);
    write_register(REG_BIST_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_BIST_CTRL, 32'h0000_03F2);
    write_register(REG_BIST_CTRL, 0);

    // byte strobes
    write_register(REG_CTRL, 32'hA5A5_3702, 4'b0010);
    expect_register(REG_CTRL, 32'h0000_3700);
    write_register(REG_CTRL, 32'hA5A5_0002, 4'b1101);
    expect_register(REG_CTRL, 32'h0000_3702);
    write_register(REG_CTRL, 32'hFFFF_FFFF, 4'b0000);
    expect_register(REG_CTRL, 32'h0000_3702);
    write_register(REG_BIST_CTRL, 32'h0000_0252, 4'b0010);
    expect_register(REG_BIST_CTRL, 32'h0000_0200);
    write_register(REG_BIST_CTRL, 32'h0000_0052, 4'b0001);
    expect_register(REG_BIST_CTRL, 32'h0000_0252);
    write_register(REG_BIST_CTRL, 0);

    // read-only registers ignore writes
    write_register(REG_ID, 32'h1234_5678);
    write_register(REG_STATUS, '1);
    write_register(REG_SUBFRAME_COUNT, '1);
    write_register(REG_SAT_COUNT, '1);
    write_register(REG_TARGET_ERRORS, '1);
    write_register(REG_BIST_FAIL_LO, '1);
    write_register(REG_BIST_FAIL_HI, '1);
    write_register(REG_ITERATION_CYCLES, '1);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, STATUS_CORE_READY);
    expect_register(REG_SUBFRAME_COUNT, 0);
    expect_register(REG_SAT_COUNT, 0);
    expect_register(REG_TARGET_ERRORS, 0);
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);
    expect_register(REG_ITERATION_CYCLES, 0);

    // unmapped addresses read 0 and alias nothing
    unmapped = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h104, 12'h404, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0);
    end
    expect_register(REG_CTRL, 32'h0000_3702);
    expect_register(REG_IRQ_ENABLE, 32'h0000_000F);
    expect_register(REG_BIST_CTRL, 0);
    expect_register(REG_STATUS, STATUS_CORE_READY);

    // address and data in either order, with gaps, and a slow master
    for (int order = 0; order < 12; order++) begin
      bready_delay = order % 3;
      rready_delay = (order + 1) % 3;
      data = ctrl_value(0, order % 2, 16 + order);
      axi_write(REG_CTRL, data, 4'hF, order < 6 ? order % 4 : 0, order < 6 ? 0 : order % 4, write_done);
      expect_register(REG_CTRL, data);
    end
    bready_delay = 0;
    rready_delay = 0;

    // a read and a write in the same cycle
    current = 32'h5;
    write_register(REG_IRQ_ENABLE, current);
    for (int trial = 0; trial < 4; trial++) begin
      fork
        axi_read(REG_IRQ_ENABLE, data, read_done);
        axi_write(REG_IRQ_ENABLE, ~current & 32'hF, 4'hF, 0, 0, write_done);
      join
      if (read_ar_cycle <= write_aw_cycle || read_ar_cycle <= write_w_cycle) begin
        check_value("IRQ_ENABLE read together with a write", data, current);
      end else if (read_ar_cycle > write_b_cycle) begin
        check_value("IRQ_ENABLE read after a write", data, ~current & 32'hF);
      end
      current = ~current & 32'hF;
      expect_register(REG_IRQ_ENABLE, current);
    end
    write_register(REG_IRQ_ENABLE, 0);

    // target errors at both phases of axi_clk set the status bit once each
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge axi_clk);
      repeat (phase % 2) @(posedge core_clk);
      target_error(accept_cycle);
      repeat (12) @(posedge axi_clk);
      if (seen_irq !== 1'b0) begin
        fail("irq rises with its enable bit clear");
      end
      expect_register(REG_IRQ_STATUS, IRQ_TARGET_ERROR);
      expect_register(REG_TARGET_ERRORS, phase + 1);

      // enable, clear with the wrong bits, with no strobe, then right
      write_register(REG_IRQ_ENABLE, IRQ_TARGET_ERROR);
      repeat (3) @(posedge axi_clk);
      if (seen_irq !== 1'b1) begin
        fail("irq stays low with TARGET_ERROR set and enabled");
      end
      write_register(REG_IRQ_STATUS, ~IRQ_TARGET_ERROR);
      write_register(REG_IRQ_STATUS, IRQ_TARGET_ERROR, 4'b0000);
      expect_register(REG_IRQ_STATUS, IRQ_TARGET_ERROR);
      write_register(REG_IRQ_STATUS, IRQ_TARGET_ERROR);
      repeat (3) @(posedge axi_clk);
      if (seen_irq !== 1'b0) begin
        fail("irq stays high after its bit was cleared");
      end
      repeat (16) @(posedge axi_clk);
      expect_register(REG_IRQ_STATUS, 0);
      write_register(REG_IRQ_ENABLE, 0);
    end
  endtask

  // run the memory test, give the cycles it took
  task automatic bist_run(input logic [31:0] control, output longint cycles);
    logic [31:0] data;
    longint start;
    longint seen;
    write_register(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    start = core_cycle;
    write_register(REG_BIST_CTRL, control | 32'h1);
    repeat (64) @(posedge axi_clk);
    expect_register(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE);
    wait_irq(BIST_LIMIT_CYCLES + 400, "BIST done", seen);
    cycles = seen - start;
    take_irq(IRQ_BIST_DONE);
    read_register(REG_BIST_CTRL, data);
    check_value("BIST_CTRL after the run", data, control & 32'h3F2);
    if (cycles > BIST_LIMIT_CYCLES) begin
      fail($sformatf("BIST took %0d core cycles, more than %0d", cycles, BIST_LIMIT_CYCLES));
    end

    // March C- on both backgrounds takes one cycle an operation
    if (cycles < BIST_OPERATIONS) begin
      fail($sformatf("BIST took %0d core cycles, fewer than its %0d operations", cycles, BIST_OPERATIONS));
    end
  endtask

  task automatic run_mbist();
    longint cycles;
    watchdog_cycles = 20000;
    bist_run(0, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    expect_register(REG_STATUS, STATUS_CORE_READY | STATUS_BIST_DONE, '1);
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);
  endtask

  // memory test as a tester runs it, with test_mode held at 1 from a core reset on
  task automatic run_mbist_test_mode();
    longint cycles;
    int chosen;
    logic [63:0] flags;
    logic [31:0] data;
    watchdog_cycles = core_cycle + 20000;

    // raise test_mode with the clock low and reset the core under it
    @(negedge core_clk);
    test_mode = 1'b1;
    note("test_mode held at 1");
    core_reset_pulse();
    wait_core_ready();

    // run it clean, same length and result as in the functional mode
    bist_run(0, cycles);
    note($sformatf("BIST with test_mode 1 took %0d core cycles", cycles));
    expect_register(REG_STATUS, STATUS_CORE_READY | STATUS_BIST_DONE, '1);
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);

    // Inject into an FFT delay macro. The two-port macros compare on the partition's datapath
    // clock, which test_mode holds open.
    chosen = 8 * random_range(0, 7) + 6 + random_range(0, 1);
    note($sformatf("fault in partition %0d macro %0d with test_mode 1", chosen / 8, chosen % 8));
    bist_run(32'h2 | (chosen << 4), cycles);
    read_register(REG_BIST_FAIL_LO, data);
    flags[31:0] = data;
    read_register(REG_BIST_FAIL_HI, data);
    flags[63:32] = data;
    if (flags !== 64'(1) << chosen) begin
      fail($sformatf("BIST fail flags %016h with test_mode 1, expected only bit %0d", flags, chosen));
    end
    expect_register(REG_STATUS, STATUS_CORE_READY | STATUS_BIST_DONE | STATUS_BIST_FAIL, '1);

    // return to the functional mode
    write_register(REG_BIST_CTRL, 0);
    @(negedge core_clk);
    test_mode = 1'b0;
    note("test_mode back at 0");
  endtask

  // an injected fault fails exactly its macro, and the next run clears it
  task automatic run_mbist_fault();
    longint cycles;
    int chosen [$];
    logic [63:0] flags;
    logic [31:0] data;
    watchdog_cycles = 80000;
    chosen.push_back(random_range(0, 63));
    chosen.push_back(8 * random_range(0, 7) + 6 + random_range(0, 1));
    if (chosen[1] == chosen[0]) begin
      chosen[1] = (chosen[1] + 9) % 64;
    end

    // Walk one fault through every slot and every macro position, so that each slot's flag path
    // and each kind of macro fails once. A flag that never sets would pass a clean run.
    for (int slot = 0; slot < 8; slot++) begin
      int index;
      index = 8 * slot + (slot + 1) % 8;
      if (index != chosen[0] && index != chosen[1]) begin
        chosen.push_back(index);
      end
    end

    for (int k = 0; k < chosen.size(); k++) begin
      note($sformatf("fault in partition %0d macro %0d", chosen[k] / 8, chosen[k] % 8));
      bist_run(32'h2 | (chosen[k] << 4), cycles);
      read_register(REG_BIST_FAIL_LO, data);
      flags[31:0] = data;
      read_register(REG_BIST_FAIL_HI, data);
      flags[63:32] = data;
      if (flags !== 64'(1) << chosen[k]) begin
        fail($sformatf("BIST fail flags %016h, expected only bit %0d", flags, chosen[k]));
      end
      expect_register(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL);
    end
    write_register(REG_BIST_CTRL, 0);
    bist_run(0, cycles);
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);
    expect_register(REG_STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL);
  endtask

  // Plant faults in the macro models that the injection cannot stand for. A flipped write bit
  // fails under any background and address order. A bridge between adjacent data bits of one
  // word at an even address fails only if the checkerboard holds those bits apart at that
  // address, which a pattern without the address bit in its odd bits does not. A stuck cell at
  // the first, the last or a one-hot address fails only if the March reaches that address, and a
  // cell that both neighbours in its column invert on one transition only if the elements step
  // through the addresses in the stated order (swapping each even address with the odd one above
  // it hides it). Each fault is in every macro of each kind, so all 64 flags must rise.
  task automatic run_macro_faults();
    int depth_bits [cgh_tb_faults::KINDS] = '{8, 8, 6, 5};
    int width [cgh_tb_faults::KINDS] = '{128, 64, 64, 46};
    string names [5] = '{"bridge between adjacent bits", "stuck cell at address 0",
                         "stuck cell at the last address", "stuck cell at a one-hot address",
                         "cell coupled to both neighbours"};
    longint cycles;
    logic [63:0] flags;
    logic [31:0] data;

    for (int fault = 0; fault < 5; fault++) begin
      cgh_tb_faults::clear();
      for (int kind = 0; kind < cgh_tb_faults::KINDS; kind++) begin
        case (fault)
          0: begin
            cgh_tb_faults::bridge_on[kind] = 1'b1;
            cgh_tb_faults::bridge_address[kind] = 2 * random_range(0, (1 << (depth_bits[kind] - 1)) - 1);
            cgh_tb_faults::bridge_bit[kind] = random_range(0, width[kind] - 2);
          end
          4: begin
            cgh_tb_faults::couple_on[kind] = 1'b1;
            cgh_tb_faults::couple_address[kind] = random_range(1, (1 << depth_bits[kind]) - 2);
            cgh_tb_faults::couple_bit[kind] = random_range(0, width[kind] - 1);
            cgh_tb_faults::couple_rising[kind] = 1'(next_random());
          end
          default: begin
            cgh_tb_faults::stuck_on[kind] = 1'b1;
            cgh_tb_faults::stuck_bit[kind] = random_range(0, width[kind] - 1);
            cgh_tb_faults::stuck_value[kind] = 1'(next_random());
            if (fault == 1) begin
              cgh_tb_faults::stuck_address[kind] = 0;
            end else if (fault == 2) begin
              cgh_tb_faults::stuck_address[kind] = (1 << depth_bits[kind]) - 1;
            end else begin
              cgh_tb_faults::stuck_address[kind] = 1 << random_range(0, depth_bits[kind] - 1);
            end
          end
        endcase
      end
      note($sformatf("%s in every macro", names[fault]));
      bist_run(0, cycles);
      read_register(REG_BIST_FAIL_LO, data);
      flags[31:0] = data;
      read_register(REG_BIST_FAIL_HI, data);
      flags[63:32] = data;
      if (flags !== '1) begin
        fail($sformatf("%s: BIST fail flags %016h, expected all", names[fault], flags));
      end
      expect_register(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL);
    end
    cgh_tb_faults::clear();
  endtask

  // A black target leaves no field, so the warm start that follows is cold. A dim target then
  // leaves the last pass's peak below 2^13, so its second iteration takes that pass's shift from an
  // odd leading-zero count.
  task automatic run_black_then_warm();
    longint seen;
    watchdog_cycles = 100000;
    load_case("black_then_warm", 0);
    if (case_subframes != 3) begin
      fail("case black_then_warm must have three sub-frames");
      return;
    end
    load_case("single", 3);
    write_register(REG_IRQ_ENABLE, IRQ_SUBFRAME_DONE);
    for (int k = 0; k < 3; k++) begin
      send_target(k);
      expect_tile(k);
    end
    wait_status(STATUS_TBUF0, STATE_TARGET << 2, 4 * BEATS, "target 0 loaded");
    write_register(REG_CTRL, ctrl_value(1, case_warm[0], case_iterations[0]));
    wait_status(STATUS_BUSY, STATUS_BUSY, 2000, "sub-frame 0 to start");
    write_register(REG_CTRL, ctrl_value(1, case_warm[1], case_iterations[1]));
    for (int k = 0; k < 3; k++) begin
      wait_irq(40000, $sformatf("end of sub-frame %0d", k), seen);
      take_irq(IRQ_SUBFRAME_DONE);
      expect_register(REG_SAT_COUNT, expect_saturated[k]);
      expect_register(REG_STATUS, expect_field_valid[k] ? STATUS_FIELD_VALID : 0, STATUS_FIELD_VALID);
      note($sformatf("sub-frame %0d ended", k));

      // set up sub-frame 2 once sub-frame 1 runs
      if (k == 0) begin
        repeat (2000) @(posedge axi_clk);
        expect_register(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
        write_register(REG_CTRL, ctrl_value(1, case_warm[2], case_iterations[2]));
      end
    end
    wait_tiles(3, 40000);

    // the second tile is the cold result
    for (int k = 0; k < BEATS; k++) begin
      if (phase_words[BEATS + k] !== phase_words[3 * BEATS + k]) begin
        fail($sformatf("case black_then_warm tile 1 beat %0d differs from case single", k));
        break;
      end
    end
  endtask

  // A case of tests/cases run as it stands: its sub-frames back to back with phase_ready held high,
  // every tile checked against the model to the bit
  task automatic run_case(input string name);
    longint seen;
    int cycles;
    load_case(name, 0);
    if (case_subframes == 0 || case_subframes > SLOTS) begin
      fail($sformatf("case %s must have 1 to %0d sub-frames", name, SLOTS));
      return;
    end

    // allow each sub-frame its iterations, its readout and its load
    cycles = 20000;
    for (int k = 0; k < case_subframes; k++) begin
      cycles += 8800 * case_iterations[k] + 2 * BEATS + 20000;
    end
    watchdog_cycles = cycles;

    write_register(REG_IRQ_ENABLE, IRQ_SUBFRAME_DONE);
    for (int k = 0; k < case_subframes; k++) begin
      send_target(k);
      expect_tile(k);
    end

    // start the first sub-frame, then set up the second while it runs
    wait_status(STATUS_TBUF0, STATE_TARGET << 2, 4 * BEATS, "target 0 loaded");
    write_register(REG_CTRL, ctrl_value(1, case_warm[0], case_iterations[0]));
    wait_status(STATUS_BUSY, STATUS_BUSY, 2000, "sub-frame 0 to start");
    if (case_subframes > 1) begin
      write_register(REG_CTRL, ctrl_value(1, case_warm[1], case_iterations[1]));
    end

    // check each sub-frame's end, then set up the one after next once the next runs
    for (int k = 0; k < case_subframes; k++) begin
      wait_irq(8800 * case_iterations[k] + 2 * BEATS + 20000, $sformatf("end of sub-frame %0d", k), seen);
      take_irq(IRQ_SUBFRAME_DONE);
      expect_register(REG_SUBFRAME_COUNT, k + 1);
      expect_register(REG_SAT_COUNT, expect_saturated[k]);
      expect_register(REG_STATUS, expect_field_valid[k] ? STATUS_FIELD_VALID : 0, STATUS_FIELD_VALID);
      note($sformatf("sub-frame %0d of %0d ended, %0d iterations", k, case_subframes, case_iterations[k]));
      if (k + 2 < case_subframes) begin
        wait_status(STATUS_BUSY, STATUS_BUSY, 30000, $sformatf("sub-frame %0d to start", k + 1));
        write_register(REG_CTRL, ctrl_value(1, case_warm[k + 2], case_iterations[k + 2]));
      end
    end
    wait_tiles(case_subframes, 40000);
    expect_register(REG_TARGET_ERRORS, 0);
  endtask

  // targets that end early, end late, and are cut by a core reset
  task automatic run_target_errors();
    longint seen;
    int beats;
    watchdog_cycles = 100000;
    load_case("single", 0);
    write_register(REG_IRQ_ENABLE, IRQ_TARGET_ERROR);
    source_gap_percent = 10;

    // target_last early
    beats = random_range(2, 2000);
    send_target(0, beats, beats - 1);
    wait_irq(8000, "early target_last", seen);
    take_irq(IRQ_TARGET_ERROR);
    expect_register(REG_TARGET_ERRORS, 1);
    expect_register(REG_STATUS, 0, STATUS_TBUF0 | STATUS_TBUF1);

    // target_last missing: beats up to the next target_last are dropped
    send_target(0, BEATS, -1);
    beats = random_range(1, 300);
    send_target(-1, beats, beats - 1);
    wait_irq(8000, "missing target_last", seen);
    wait_source_idle(4000);
    take_irq(IRQ_TARGET_ERROR);
    expect_register(REG_TARGET_ERRORS, 2);
    expect_register(REG_STATUS, 0, STATUS_TBUF0 | STATUS_TBUF1);

    // the next target is whole
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    send_target(0);
    expect_tile(0);
    wait_tiles(1, 40000);
    expect_register(REG_TARGET_ERRORS, 2);

    // core reset in the middle of a target, the source restarts it
    send_target(0);
    while (!(source_active && source_beat > 200)) @(posedge core_clk);
    repeat (random_range(0, 1000)) @(posedge core_clk);
    core_reset_pulse();
    send_target(0);
    wait_core_ready();
    expect_register(REG_TARGET_ERRORS, 0);
    expect_tile(0);
    wait_tiles(2, 40000);
    expect_register(REG_TARGET_ERRORS, 0);
    expect_register(REG_IRQ_STATUS, 0, IRQ_TARGET_ERROR);
  endtask

  // BIST asked for while a target is loaded and a tile is read out
  task automatic run_mbist_traffic();
    logic [31:0] status;
    longint cycles;
    longint busy_cycle;
    longint last_busy_cycle;
    int jobs_before;
    watchdog_cycles = 140000;
    load_case("single", 0);
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    send_target(0);
    send_target(0);
    expect_tile(0);
    wait_status(STATUS_BUSY, STATUS_BUSY, 4 * BEATS, "sub-frame 0 to start");
    write_register(REG_CTRL, ctrl_value(0, 0, case_iterations[0]));
    wait_source_idle(8000);
    wait_beats(0, random_range(16, 1500), 40000);

    // ask for BIST during the readout, offer a target once it runs
    write_register(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    write_register(REG_BIST_CTRL, 32'h1);
    jobs_before = job_start_cycles.size();
    busy_cycle = -1;
    last_busy_cycle = -1;
    forever begin
      read_register(REG_STATUS, status);
      if (status & STATUS_BIST_BUSY) begin
        last_busy_cycle = core_cycle;
        if (busy_cycle < 0) begin
          busy_cycle = core_cycle;
          send_target(0);
          if (tiles_received != 1) begin
            fail($sformatf("BIST runs while the tile is read out, at beat %0d", sink_beat));
          end
        end
      end
      if (status & STATUS_BIST_DONE) begin
        break;
      end
      if (core_cycle > watchdog_cycles) begin
        return;
      end
    end

    // loaded targets discarded, field cleared
    check_value("STATUS at the end of BIST", status & (STATUS_TBUF0 | STATUS_TBUF1 | STATUS_FIELD_VALID | STATUS_BUSY
                | STATUS_BIST_FAIL), 0);
    if (busy_cycle < 0) begin
      fail("BIST_BUSY never seen");
    end
    wait_source_idle(4000);
    if (job_start_cycles.size() <= jobs_before || job_start_cycles[jobs_before] < last_busy_cycle - 8) begin
      fail("a target beat was taken while BIST ran");
    end
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);
    expect_register(REG_SUBFRAME_COUNT, 1);
    take_irq(IRQ_BIST_DONE);

    // no test data on the phase stream
    if (tiles_received != 1 || sink_beat != 0) begin
      fail("phase beats left around the BIST run");
    end

    // the engine works after it; two equal targets, since the buffer loaded first is not stated
    send_target(0);
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    expect_tile(0);
    wait_beats(1, 512, 40000);

    // ask again with RUN set, while the second sub-frame runs and tile 1 leaves
    note("BIST asked for during a sub-frame and a readout");
    expect_register(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_BIST_BUSY);
    expect_tile(0);
    send_target(0);
    jobs_before = job_start_cycles.size();
    write_register(REG_BIST_CTRL, 32'h1);

    // Tiles 1 and 2 leave first. The third target loads meanwhile and starts no sub-frame,
    // so the run discards it.
    busy_cycle = -1;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & STATUS_BIST_BUSY) && busy_cycle < 0) begin
        busy_cycle = core_cycle;
        note("BIST runs");
        if (tiles_received != 3 || sink_beat != 0) begin
          fail($sformatf("BIST began with %0d tiles and %0d beats received, expected 3 tiles", tiles_received, sink_beat));
        end
      end
      if (busy_cycle >= 0 && (status & (STATUS_BIST_BUSY | STATUS_BIST_DONE)) == STATUS_BIST_DONE) begin
        break;
      end
      if (core_cycle > watchdog_cycles) begin
        return;
      end
    end
    if (job_start_cycles.size() <= jobs_before || job_start_cycles[jobs_before] > busy_cycle) begin
      fail("the third target was not taken while BIST waited");
    end
    check_value("STATUS at the end of the second BIST run", status, STATUS_CORE_READY | STATUS_BIST_DONE);
    expect_register(REG_SUBFRAME_COUNT, 3);
    expect_register(REG_TARGET_ERRORS, 0);
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);
    repeat (2000) @(posedge core_clk);
    if (tiles_received != 3 || sink_beat != 0) begin
      fail("phase beats left after the second BIST run");
    end

    // faults in the macro models, then a clean run clears their flags
    write_register(REG_IRQ_STATUS, 32'hF);
    run_macro_faults();
    bist_run(0, cycles);
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);
  endtask

  // the next target offered while the phase stream is stalled
  task automatic run_ordering();
    watchdog_cycles = 100000;
    load_case("single", 0);
    ready_mode = READY_HOLD;
    write_register(REG_CTRL, ctrl_value(1, 0, case_iterations[0]));
    send_target(0);
    send_target(0);
    send_target(0);
    expect_tile(0);
    expect_tile(0);
    expect_tile(0);

    // first tile ready and stalled, the third target waits
    wait_register(REG_SUBFRAME_COUNT, 1, 30000, "sub-frame 0 to end");
    repeat (random_range(500, 3000)) @(posedge core_clk);
    if (target_beats_accepted != 2 * BEATS) begin
      fail($sformatf("%0d target beats taken while the first tile stands, expected %0d", target_beats_accepted, 2 * BEATS));
    end
    expect_register(REG_STATUS, STATE_PHASES << 2, STATUS_TBUF0);

    // release with stalls; the third target follows the first tile
    ready_mode = READY_RANDOM;
    wait_tiles(1, 40000);
    wait_source_idle(30000);
    if (job_start_cycles.size() != 3 || job_start_cycles[2] <= tile_end_cycle[0]) begin
      fail($sformatf("the third target started before the first tile ended at cycle %0d", tile_end_cycle[0]));
    end
    ready_mode = READY_ALWAYS;
    wait_tiles(2, 40000);
    wait_beats(2, 512, 40000);
    expect_register(REG_TARGET_ERRORS, 0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main sequence

  initial begin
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
    errors = 0;
    finished = 0;
    core_cycle = 0;
    axi_cycle = 0;
    source_active = 0;
    source_beat = 0;
    source_gap_percent = 0;
    source_jobs_done = 0;
    source_jobs_aborted = 0;
    source_reset_seen = 0;
    target_beats_accepted = 0;
    last_target_accept_cycle = 0;
    first_beat_accept_cycle = 0;
    sink_beat = 0;
    tiles_received = 0;
    phase_beats_total = 0;
    last_phase_beat_cycle = 0;
    ready_mode = READY_ALWAYS;
    ready_run = 0;
    ready_stall_percent = 0;
    core_reset_seen = 0;
    core_reset_age = 0;
    core_release_age = 0;
    axi_reset_age = 0;
    axi_release_age = 0;
    core_release_cycle = 0;
    axi_release_cycle = 0;
    write_busy = 0;
    read_busy = 0;
    bready_delay = 0;
    rready_delay = 0;
    write_aw_cycle = 0;
    write_w_cycle = 0;
    write_b_cycle = 0;
    read_ar_cycle = 0;
    read_r_cycle = 0;
    polling = 0;
    case_subframes = 0;
    for (int k = 0; k < SLOTS; k++) begin
      case_iterations[k] = 1;
      case_warm[k] = 0;
      expect_saturated[k] = 0;
      expect_field_valid[k] = 0;
    end

    cgh_tb_faults::clear();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    watchdog_cycles = 20000;
    $display("run %s, seed %0d", test_name, seed);

    // both resets at their minimum length from the start state
    fork
      release_core_reset(0);
      begin
        repeat (2 * AXI_RESET_CYCLES) @(negedge core_clk);
        if (axi_clk !== 1'b0) begin
          @(negedge core_clk);
        end
        axi_rst_n = 1'b1;
      end
    join
    wait_core_ready();

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "stalls") begin
      run_stalls(2);
    end else if (test_name == "core_reset") begin
      run_core_reset();
    end else if (test_name == "axi_reset") begin
      run_axi_reset();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "registers") begin
      run_registers();
    end else if (test_name == "mbist") begin
      run_mbist();
      run_mbist_test_mode();
    end else if (test_name == "mbist_fault") begin
      run_mbist_fault();
    end else if (test_name == "black_then_warm") begin
      run_black_then_warm();
    end else if (test_name == "target_errors") begin
      run_target_errors();
    end else if (test_name == "mbist_traffic") begin
      run_mbist_traffic();
    end else if (test_name == "ordering") begin
      run_ordering();
    end else if (file_exists({"tests/cases/", test_name, "/case.txt"})) begin
      run_case(test_name);
    end else begin
      fail($sformatf("no run or bench case named %s", test_name));
    end
    repeat (4) @(posedge core_clk);
    finish_bench();
  end

endmodule
