`timescale 1ns / 1ps

module nazca_ppc_tb;

  // LIMITS AND CODES
  localparam int SCRIPT_DEPTH = 40000;
  localparam int CALL_DEPTH = 40000;
  localparam int DRAIN_DEPTH = 40000;
  localparam int DRAM_DEPTH = 70000;
  localparam int LATENCY_BOUND = 24;
  localparam int CLUSTER_TIMEOUT = 20000;  // core cycles
  localparam int END_TIMEOUT = 100000;     // core cycles
  localparam int CSR_TIMEOUT = 400;        // reg_clk cycles
  localparam int RELOAD_DISTANCE = 2048;   // records between a drain and the reload of its address
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 5.3;      // keeps reg_clk edges off the core_clk grid
  localparam real CORE_PHASE_NS = 2.0;
  localparam real RESET_MIN_NS = 100.0;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CLUSTER = 8'h01;
  localparam logic [7:0] OP_CSR_WRITE = 8'h02;
  localparam logic [7:0] OP_CSR_CHECK = 8'h03;
  localparam logic [7:0] OP_QUIESCE = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_REG_RESET = 8'h07;
  localparam logic [7:0] OP_SEGMENT = 8'h08;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h09;

  localparam logic [3:0] KIND_ENTRY = 4'd0;
  localparam logic [3:0] KIND_SEGMENT_END = 4'd1;
  localparam logic [3:0] KIND_FILE_END = 4'd2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_CYCLE_BATCHES = 8'h03;
  localparam logic [7:0] ADDR_DET_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_RATE_MAX = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h07;
  localparam logic [7:0] ADDR_SKIP_COUNT = 8'h08;
  localparam logic [7:0] ADDR_CYCLE_COUNT = 8'h09;
  localparam logic [7:0] ADDR_EST_RESULT = 8'h0A;
  localparam logic [7:0] ADDR_XTALK = 8'h10;
  localparam logic [7:0] ADDR_ROW = 8'h20;
  localparam logic [7:0] ADDR_LEAD = 8'h26;
  localparam logic [7:0] ADDR_UNLISTED = 8'hF3;

  // CLOCKS, RESETS AND PORTS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic in_valid = 1'b0;
  wire in_ready;
  logic [63:0] in_data = '0;
  logic load_valid = 1'b0;
  wire load_ready;
  logic [127:0] load_data = '0;
  wire drain_valid;
  logic drain_ready = 1'b0;
  wire [127:0] drain_data;
  wire call_valid;
  logic call_ready = 1'b0;
  wire [31:0] call_data;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [26:0] scan_in = '0;
  wire [26:0] scan_out;

  nazca_ppc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_data   (load_data),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .call_valid  (call_valid),
    .call_ready  (call_ready),
    .call_data   (call_data),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN OPTIONS
  real period_ns = 7.14;
  string case_name = "";
  string sweep_mode = "";
  bit workload = 1'b0;
  int in_gap = 0;
  int dma_delay = 0;
  int dma_burst = 0;
  int drain_stall = 0;
  int call_stall = 0;
  int seed = 1;
  int watchdog_us = 0;
  int error_limit = 20;

  // core clock first, since every other process times itself from it
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    #(CORE_PHASE_NS);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // EXPECTATIONS AND DRAM IMAGE
  logic [143:0] script_mem [0:SCRIPT_DEPTH-1];
  logic [35:0] calls_mem [0:CALL_DEPTH-1];
  logic [131:0] drains_mem [0:DRAIN_DEPTH-1];
  logic [127:0] dram_mem [0:DRAM_DEPTH-1];

  // SHARED STATE
  int errors = 0;
  longint cycle = 0;                // core_clk rising edges so far
  int call_pointer = 0;
  int drain_pointer = 0;
  int calls_received = 0;
  int drains_received = 0;
  int drains_in_segment = 0;
  int loads_taken = 0;
  int clusters_taken = 0;
  int clusters_in_segment = 0;
  longint first_intake_cycle = -1;
  longint last_intake_cycle = -1;
  int stall_cycles_after_first_batch = 0;
  int worst_latency = 0;
  int bounded_calls = 0;
  int unbounded_calls = 0;
  bit in_fire = 1'b0;
  bit load_fire = 1'b0;
  bit drain_fire = 1'b0;
  bit call_fire = 1'b0;
  bit intake_closed = 1'b0;         // flush or close written and acknowledged
  bit intake_disabled = 1'b0;       // CONTROL.intake_enable = 0 written and acknowledged
  bit dma_active = 1'b0;
  bit dram_zero = 1'b0;             // sweep runs load empty records
  int dram_base = 0;
  int dram_length = 2048;
  int load_next = 0;
  int dma_wait = 0;
  int unsigned in_random = 1;
  int unsigned load_random = 1;
  int unsigned drain_random = 1;
  int unsigned call_random = 1;
  int unsigned gap_random = 1;

  // slot model of the intake, for the latency bound
  logic [15:0] expected_index = '0;
  bit slot_live [0:65535];
  longint slot_cycle [0:65535];
  int slot_extra [0:65535];   // cycles a gap may add to this cluster's bound
  int gap_allowance = 0;      // the gap seen at the last handshake
  int gap_delayed_calls = 0;

  // REPORTING
  bit finished = 1'b0;
  bit reset_applied = 1'b0;         // nothing is judged before the first reset

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %t, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic string call_text(input logic [31:0] word);
    return $sformatf("%h (index %h base %0d quality %0d intensity %0d)",
                     word, word[31:16], word[15:14], word[13:8], word[7:0]);
  endfunction

  // Reset edges are kept 0.2 ns or more away from both clocks' rising edges,
  // because a release that lands on an edge makes the synchronizer count a
  // matter of event order.
  function automatic real clear_of_edges(input real when);
    real core_phase;
    real reg_phase;
    for (int tries = 0; tries < 8; tries++) begin
      core_phase = when - CORE_PHASE_NS - period_ns / 2.0;
      core_phase = core_phase - period_ns * $floor(core_phase / period_ns);
      reg_phase = when - REG_PHASE_NS - REG_PERIOD_NS / 2.0;
      reg_phase = reg_phase - REG_PERIOD_NS * $floor(reg_phase / REG_PERIOD_NS);
      if (core_phase > 0.2 && core_phase < period_ns - 0.2 && reg_phase > 0.2 && reg_phase < REG_PERIOD_NS - 0.2)
        return when;
      when = when + 0.45;
    end
    return when;
  endfunction

  task automatic wait_clear_of_edges();
    real now;
    now = $realtime;
    #(clear_of_edges(now) - now);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // CORE-DOMAIN MONITOR
  // Samples every port on the rising edge, before the design's registers move.
  int core_release_edges = 0;
  bit core_reset_seen = 1'b0;
  bit call_waiting = 1'b0;
  bit drain_waiting = 1'b0;
  logic [31:0] call_held = '0;
  logic [127:0] drain_held = '0;
  longint call_first_cycle = 0;

  always @(posedge core_clk) if (reset_applied) begin
    bit reset_window;
    logic [15:0] index;
    logic signed [15:0] distance;
    int latency;

    if (!core_rst_n) core_release_edges = 0;
    reset_window = !core_rst_n || core_release_edges < 2;

    // lost slots and pending transfers at a core reset
    if (!core_rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      expected_index = '0;
      for (int i = 0; i < 65536; i++) slot_live[i] = 1'b0;
      call_waiting = 1'b0;
      drain_waiting = 1'b0;
      drains_in_segment = 0;
      clusters_in_segment = 0;
    end
    if (core_rst_n) core_reset_seen = 1'b0;

    // nothing accepted or offered while the core is in reset
    if (reset_window) begin
      if (in_ready !== 1'b0) fail($sformatf("in_ready is %b during core reset or before its synchronizer releases", in_ready));
      if (load_ready !== 1'b0) fail($sformatf("load_ready is %b during core reset or before its synchronizer releases", load_ready));
      if (drain_valid !== 1'b0) fail($sformatf("drain_valid is %b during core reset or before its synchronizer releases", drain_valid));
      if (call_valid !== 1'b0) fail($sformatf("call_valid is %b during core reset or before its synchronizer releases", call_valid));
    end else begin
      if ($isunknown({in_ready, load_ready, drain_valid, call_valid}))
        fail($sformatf("unknown handshake output: in_ready %b load_ready %b drain_valid %b call_valid %b",
                       in_ready, load_ready, drain_valid, call_valid));
      if (intake_disabled && in_ready === 1'b1) fail("in_ready high while CONTROL.intake_enable is 0");
    end

    // outputs hold valid and data until the transfer
    if (core_rst_n && call_waiting) begin
      if (call_valid !== 1'b1) fail("call_valid dropped before its transfer");
      else if (call_data !== call_held) fail($sformatf("call_data changed before its transfer: %h then %h", call_held, call_data));
    end
    if (core_rst_n && drain_waiting) begin
      if (drain_valid !== 1'b1) fail("drain_valid dropped before its transfer");
      else if (drain_data !== drain_held) fail($sformatf("drain_data changed before its transfer: %h then %h", drain_held, drain_data));
    end

    in_fire = in_valid && in_ready === 1'b1;
    load_fire = load_valid && load_ready === 1'b1;
    drain_fire = drain_valid === 1'b1 && drain_ready;
    call_fire = call_valid === 1'b1 && call_ready;
    if (call_valid === 1'b1 && !call_waiting) call_first_cycle = cycle;
    call_waiting = core_rst_n && call_valid === 1'b1 && !call_ready;
    drain_waiting = core_rst_n && drain_valid === 1'b1 && !drain_ready;
    call_held = call_data;
    drain_held = drain_data;

    // intake
    if (in_valid && in_ready !== 1'b1 && !reset_window && !intake_closed && !intake_disabled
        && workload && clusters_in_segment >= 1024)
      stall_cycles_after_first_batch++;
    if (in_fire) begin
      if (intake_closed) fail($sformatf("cluster %h accepted after a flush or close", in_data[63:48]));
      clusters_taken++;
      clusters_in_segment++;
      if (first_intake_cycle < 0) first_intake_cycle = cycle;
      last_intake_cycle = cycle;
      index = in_data[63:48];
      distance = index - expected_index;
      if (distance >= 0) begin
        slot_live[index] = 1'b1;
        slot_cycle[index] = cycle;
        expected_index = index + 16'd1;
      end
      // A gap of d makes the revealing cluster and the next one taken wait behind d
      // blank slots, so each of them may be late by up to d cycles.
      if (distance > 0) begin
        slot_extra[index] = int'(distance);
        gap_allowance = int'(distance);
      end else if (distance == 0) begin
        slot_extra[index] = gap_allowance;
        gap_allowance = 0;
      end else begin
        gap_allowance = 0;
      end
    end

    // loads
    if (load_fire) loads_taken++;

    // calls
    if (call_fire) begin
      check_call(call_data);
      index = call_data[31:16];
      if (slot_live[index]) begin
        slot_live[index] = 1'b0;
        latency = int'(call_first_cycle - slot_cycle[index]);
        bounded_calls++;
        if (latency > LATENCY_BOUND && slot_extra[index] > 0) gap_delayed_calls++;
        else if (latency > worst_latency) worst_latency = latency;
        // Blank slots wait for their records too, so behind a gap the bound holds only
        // with a DMA that keeps up.
        if (call_stall == 0 && latency > LATENCY_BOUND + slot_extra[index]
            && !(slot_extra[index] > 0 && (dma_burst != 0 || dma_delay != 0)))
          fail($sformatf("call %h valid at cycle %0d, %0d cycles after its intake handshake at cycle %0d, bound %0d",
                         call_data, call_first_cycle, latency, slot_cycle[index], LATENCY_BOUND + slot_extra[index]));
      end else begin
        unbounded_calls++;
      end
    end

    // drains
    if (drain_fire) check_drain(drain_data);

    if (core_rst_n && core_release_edges < 1000000) core_release_edges++;
    cycle++;
  end

  function automatic void check_call(input logic [31:0] word);
    logic [3:0] kind;
    calls_received++;
    if (call_pointer >= CALL_DEPTH) begin
      fail($sformatf("call %s beyond the expectation list", call_text(word)));
      return;
    end
    kind = calls_mem[call_pointer][35:32];
    if (kind !== KIND_ENTRY) begin
      fail($sformatf("unexpected call %s: every expected call of this segment has arrived", call_text(word)));
      return;
    end
    if (word !== calls_mem[call_pointer][31:0])
      fail($sformatf("call entry %0d: expected %s, got %s", call_pointer,
                     call_text(calls_mem[call_pointer][31:0]), call_text(word)));
    call_pointer++;
  endfunction

  function automatic void check_drain(input logic [127:0] record);
    logic [3:0] kind;
    drains_received++;
    dram_mem[dram_base + drains_in_segment % dram_length] = record;
    drains_in_segment++;
    if (drain_pointer >= DRAIN_DEPTH) begin
      fail($sformatf("drained record %h beyond the expectation list", record));
      return;
    end
    kind = drains_mem[drain_pointer][131:128];
    if (kind !== KIND_ENTRY) begin
      fail($sformatf("unexpected drained record %h: every expected record of this segment has arrived", record));
      return;
    end
    if (record !== drains_mem[drain_pointer][127:0])
      fail($sformatf("drain entry %0d (record %0d of the segment): expected %h, got %h",
                     drain_pointer, drains_in_segment - 1, drains_mem[drain_pointer][127:0], record));
    drain_pointer++;
  endfunction

  // REGISTER-DOMAIN MONITOR
  int reg_release_edges = 0;
  logic csr_ack_before = 1'b0;
  logic [31:0] csr_rdata_before = '0;
  bit core_reset_in_access = 1'b0;

  always @(negedge core_rst_n) core_reset_in_access = 1'b1;

  // the requester is reset with the front end
  always @(negedge reg_rst_n) csr_req = 1'b0;

  always @(posedge reg_clk) if (reset_applied) begin
    if (!reg_rst_n) reg_release_edges = 0;
    if (!reg_rst_n || reg_release_edges < 2) begin
      if (csr_ack !== 1'b0) fail($sformatf("csr_ack is %b during reg reset or before its synchronizer releases", csr_ack));
    end else begin
      if ($isunknown(csr_ack)) fail("csr_ack unknown");
      if (csr_ack === 1'b1 && !csr_ack_before && !csr_req) fail("csr_ack rose with no request");
      if (csr_ack === 1'b0 && csr_ack_before && csr_req && !core_reset_in_access)
        fail("csr_ack fell while csr_req was still high");
      if (csr_ack === 1'b1 && csr_ack_before && csr_req && !csr_write && csr_rdata !== csr_rdata_before)
        fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", csr_rdata_before, csr_rdata));
      if (csr_ack === 1'b1 && csr_req && !csr_write && $isunknown(csr_rdata))
        fail($sformatf("csr_rdata unknown (%h) under csr_ack", csr_rdata));
    end
    if (!csr_req && csr_ack !== 1'b1) core_reset_in_access = 1'b0;
    csr_ack_before = csr_ack === 1'b1;
    csr_rdata_before = csr_rdata;
    if (reg_rst_n && reg_release_edges < 1000000) reg_release_edges++;
  end

  // DMA MODEL
  // Load record s of a segment is DRAM[s mod L], offered only once drained
  // record s - 2048 has arrived.
  always @(negedge core_clk) begin
    if (!core_rst_n || !dma_active) begin
      load_valid = 1'b0;
      load_next = 0;
      if (!core_rst_n) dma_wait = dma_delay;
    end else begin
      if (load_valid && load_fire) begin
        load_valid = 1'b0;
        load_next++;
      end
      if (!load_valid) begin
        if (dma_wait > 0)
          dma_wait--;
        else if (load_next >= RELOAD_DISTANCE && drains_in_segment <= load_next - RELOAD_DISTANCE)
          ;
        else if (!chance(load_random, dma_burst)) begin
          load_valid = 1'b1;
          load_data = dram_zero ? '0 : dram_mem[dram_base + load_next % dram_length];
        end
      end
    end
  end

  // READY PATTERNS OF THE SINKS
  always @(negedge core_clk) begin
    drain_ready = !chance(drain_random, drain_stall);
    call_ready = !chance(call_random, call_stall);
  end

  // INTENSITY PORT
  // Called on a falling core_clk edge; returns on the falling edge after the
  // transfer, so the next cluster follows with no bubble.
  task automatic send_cluster(input logic [63:0] data, input int timeout, output bit taken);
    int waited;
    int extra;
    taken = 1'b0;
    extra = 0;

    // extra stalls around the batch boundary, where the banks swap
    if (in_gap > 0 && (data[57:48] >= 10'd1019 || data[57:48] <= 10'd2)) begin
      extra = int'(next_random(gap_random) % 4);
    end
    while (extra > 0 || chance(in_random, in_gap)) begin
      in_valid = 1'b0;
      @(negedge core_clk);
      if (extra > 0) extra--;
    end

    in_valid = 1'b1;
    in_data = data;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (!core_rst_n) begin
        in_valid = 1'b0;
        return;
      end
      if (waited > timeout) begin
        fail($sformatf("cluster %h not accepted within %0d cycles", data, timeout));
        in_valid = 1'b0;
        return;
      end
    end while (!in_fire);
    in_valid = 1'b0;
    taken = 1'b1;
  endtask

  // REGISTER PORT
  // One four-phase access. With abortable set, a reg reset ends it: the
  // requester is in that reset too. ack_time is when csr_ack was first seen.
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit abortable, output logic [31:0] read_data, output bit acknowledged,
                            output realtime ack_time);
    int waited;
    read_data = '0;
    acknowledged = 1'b0;
    ack_time = 0;
    if (!reg_rst_n) wait (reg_rst_n);
    @(negedge reg_clk);
    if (!reg_rst_n) return;
    if (address == ADDR_CONTROL && write && data[0]) intake_disabled = 1'b0;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        if (abortable) return;
        wait (reg_rst_n);
        @(negedge reg_clk);
        csr_req = 1'b1;
        continue;
      end
      if (csr_ack === 1'b1) begin
        read_data = csr_rdata;
        acknowledged = 1'b1;
        ack_time = $realtime;
        break;
      end
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register access to %h (write %b) not acknowledged within %0d reg_clk cycles",
                       address, write, CSR_TIMEOUT));
        csr_req = 1'b0;
        return;
      end
    end
    if (write && address == ADDR_COMMAND && (data[1] || data[2])) intake_closed = 1'b1;
    if (write && address == ADDR_CONTROL && !data[0]) intake_disabled = 1'b1;
    @(negedge reg_clk);
    csr_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) return;
      if (csr_ack !== 1'b1) break;
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("csr_ack for %h stayed high %0d reg_clk cycles after csr_req fell", address, CSR_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic csr_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    realtime ack_time;
    csr_access(1'b1, address, data, 1'b0, unused, acknowledged, ack_time);
  endtask

  task automatic csr_read_register(input logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    realtime ack_time;
    csr_access(1'b0, address, '0, 1'b0, data, acknowledged, ack_time);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string context_text);
    logic [31:0] value;
    csr_read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                     context_text, address, value, expected, mask));
  endtask

  // RESETS
  task automatic pulse_core_reset(input real low_ns);
    wait_clear_of_edges();
    core_rst_n = 1'b0;
    #(clear_of_edges($realtime + low_ns) - $realtime);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real low_ns);
    wait_clear_of_edges();
    reg_rst_n = 1'b0;
    #(clear_of_edges($realtime + low_ns) - $realtime);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input real low_ns);
    wait_clear_of_edges();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(clear_of_edges($realtime + low_ns) - $realtime);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // Drops what is left of the current segment's expectations.
  function automatic void drop_segment_expectations();
    int dropped_calls;
    int dropped_drains;
    dropped_calls = 0;
    dropped_drains = 0;
    while (call_pointer < CALL_DEPTH && calls_mem[call_pointer][35:32] === KIND_ENTRY) begin
      call_pointer++;
      dropped_calls++;
    end
    if (call_pointer < CALL_DEPTH && calls_mem[call_pointer][35:32] === KIND_SEGMENT_END) call_pointer++;
    while (drain_pointer < DRAIN_DEPTH && drains_mem[drain_pointer][131:128] === KIND_ENTRY) begin
      drain_pointer++;
      dropped_drains++;
    end
    if (drain_pointer < DRAIN_DEPTH && drains_mem[drain_pointer][131:128] === KIND_SEGMENT_END) drain_pointer++;
    $display("core reset at %t: %0d expected calls and %0d expected drains of the segment dropped",
             $realtime, dropped_calls, dropped_drains);
  endfunction

  // SCRIPT
  function automatic bit at_marker();
    return calls_mem[call_pointer][35:32] !== KIND_ENTRY && drains_mem[drain_pointer][131:128] !== KIND_ENTRY;
  endfunction

  task automatic run_script();
    int pc;
    logic [7:0] op;
    logic [127:0] payload;
    logic [31:0] value;
    bit taken;
    longint start;
    pc = 0;
    @(negedge core_clk);
    forever begin
      if (pc >= SCRIPT_DEPTH) begin
        fail("script has no END");
        return;
      end
      op = script_mem[pc][143:136];
      payload = script_mem[pc][127:0];
      pc++;
      case (op)
        OP_END: begin
          finish_traffic();
          return;
        end

        OP_CLUSTER: send_cluster(payload[63:0], CLUSTER_TIMEOUT, taken);

        OP_CSR_WRITE: begin
          csr_write_register(payload[39:32], payload[31:0]);
          @(negedge core_clk);
        end

        OP_CSR_CHECK: begin
          expect_register(payload[39:32], payload[31:0], payload[95:64], $sformatf("CSR_CHECK at script line %0d", pc - 1));
          @(negedge core_clk);
        end

        OP_QUIESCE: begin
          start = cycle;
          while (!at_marker() && cycle - start < longint'(payload[31:0])) @(negedge core_clk);
          if (!at_marker())
            fail($sformatf("QUIESCE at script line %0d: still waiting after %0d cycles for call entry %0d and drain entry %0d",
                           pc - 1, payload[31:0], call_pointer, drain_pointer));
        end

        OP_WAIT: core_cycles(int'(payload[31:0]));

        OP_CORE_RESET: begin
          dma_active = 1'b0;
          wait_clear_of_edges();
          core_rst_n = 1'b0;
          drop_segment_expectations();
          intake_closed = 1'b0;
          intake_disabled = 1'b0;
          #(clear_of_edges($realtime + real'(payload[31:0])) - $realtime);
          core_rst_n = 1'b1;
          @(negedge core_clk);
        end

        // Streaming goes on through a reg reset, so the pulse runs beside the script.
        OP_REG_RESET: begin
          wait_clear_of_edges();
          reg_rst_n = 1'b0;
          fork
            begin
              #(clear_of_edges($realtime + real'(payload[31:0])) - $realtime);
              reg_rst_n = 1'b1;
            end
          join_none
          @(negedge core_clk);
        end

        OP_SEGMENT: begin
          dram_length = int'(payload[31:0]);
          dram_base = int'(payload[63:32]);
          if (dram_length <= 0 || dram_base + dram_length > DRAM_DEPTH) begin
            fail($sformatf("SEGMENT with %0d records at offset %0d does not fit the DRAM image", dram_length, dram_base));
            return;
          end
          load_next = 0;
          dma_wait = dma_delay;
          drains_in_segment = 0;
          dma_active = 1'b1;
        end

        OP_WAIT_STATUS: begin
          start = cycle;
          forever begin
            csr_read_register(payload[39:32], value);
            if ((value & payload[95:64]) === (payload[31:0] & payload[95:64])) break;
            if (cycle - start > longint'(payload[127:96])) begin
              fail($sformatf("WAIT_STATUS at script line %0d: register %h reads %h, waited for %h under mask %h",
                             pc - 1, payload[39:32], value, payload[31:0], payload[95:64]));
              break;
            end
          end
          @(negedge core_clk);
        end

        default: begin
          fail($sformatf("unknown script op %h at line %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Waits for the rest of the expectations, then checks that none is missing.
  task automatic finish_traffic();
    longint start;
    int pointer;
    start = cycle;
    while (!at_marker() && cycle - start < END_TIMEOUT) @(negedge core_clk);
    if (calls_mem[call_pointer][35:32] === KIND_ENTRY)
      fail($sformatf("missing call: entry %0d, %s, not received within %0d cycles of END",
                     call_pointer, call_text(calls_mem[call_pointer][31:0]), END_TIMEOUT));
    if (drains_mem[drain_pointer][131:128] === KIND_ENTRY)
      fail($sformatf("missing drained record: entry %0d, %h, not received within %0d cycles of END",
                     drain_pointer, drains_mem[drain_pointer][127:0], END_TIMEOUT));

    // late extras are caught by the monitor meanwhile
    core_cycles(200);

    if (calls_mem[call_pointer][35:32] === KIND_ENTRY || drains_mem[drain_pointer][131:128] === KIND_ENTRY) return;
    pointer = call_pointer;
    while (pointer < CALL_DEPTH && calls_mem[pointer][35:32] === KIND_SEGMENT_END) pointer++;
    if (pointer < CALL_DEPTH && calls_mem[pointer][35:32] !== KIND_FILE_END)
      fail($sformatf("calls of a later segment were never received (from entry %0d)", pointer));
    pointer = drain_pointer;
    while (pointer < DRAIN_DEPTH && drains_mem[pointer][131:128] === KIND_SEGMENT_END) pointer++;
    if (pointer < DRAIN_DEPTH && drains_mem[pointer][131:128] !== KIND_FILE_END)
      fail($sformatf("drained records of a later segment were never received (from entry %0d)", pointer));
  endtask

  // REGISTER RESET VALUES AND FIELDS
  int w_calls = 5;

  task automatic check_reset_values(input string context_text);
    expect_register(ADDR_ID, 32'h5050_0000 + w_calls, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_CONTROL, 32'h0000_0001, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_CYCLE_BATCHES, 32'd2, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_DET_THRESHOLD, 32'd1, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_RATE_MAX, 32'd102, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_003F, context_text);
    expect_register(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_SKIP_COUNT, 32'h0, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_EST_RESULT, 32'h0, 32'hFFFF_FFFF, context_text);
    for (int n = 0; n < 16; n++)
      expect_register(ADDR_XTALK + 8'(n), (n % 5 == 0) ? 32'd256 : 32'd0, 32'hFFFF_FFFF, context_text);
    for (int n = 0; n < 6; n++)
      expect_register(ADDR_ROW + 8'(n), 32'd0, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_LEAD, 32'd0, 32'hFFFF_FFFF, context_text);
  endtask

  // Writes every read-write field with a pattern and reads back its width.
  task automatic write_register_pattern(input logic [31:0] pattern);
    csr_write_register(ADDR_CONTROL, pattern | 32'h1);
    csr_write_register(ADDR_CYCLE_BATCHES, pattern);
    csr_write_register(ADDR_DET_THRESHOLD, pattern);
    csr_write_register(ADDR_RATE_MAX, pattern);
    for (int n = 0; n < 16; n++) csr_write_register(ADDR_XTALK + 8'(n), pattern ^ 32'(n));
    for (int n = 0; n < 6; n++) csr_write_register(ADDR_ROW + 8'(n), pattern ^ 32'(n << 4));
    csr_write_register(ADDR_LEAD, pattern);
  endtask

  task automatic check_register_pattern(input logic [31:0] pattern, input string context_text);
    expect_register(ADDR_CONTROL, (pattern | 32'h1) & 32'h3, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_CYCLE_BATCHES, pattern & 32'h7F, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_DET_THRESHOLD, pattern, 32'hFFFF_FFFF, context_text);
    expect_register(ADDR_RATE_MAX, pattern & 32'h3FF, 32'hFFFF_FFFF, context_text);
    for (int n = 0; n < 16; n++)
      expect_register(ADDR_XTALK + 8'(n), (pattern ^ 32'(n)) & 32'h3FF, 32'hFFFF_FFFF, context_text);
    for (int n = 0; n < 6; n++)
      expect_register(ADDR_ROW + 8'(n), (n < w_calls) ? ((pattern ^ 32'(n << 4)) & 32'h3FF) : 32'h0,
                      32'hFFFF_FFFF, context_text);
    expect_register(ADDR_LEAD, pattern & 32'h3FF, 32'hFFFF_FFFF, context_text);
  endtask

  // RESET SWEEP
  // Intensities of the sweep's own clusters.
  function automatic logic [63:0] sweep_cluster(input int index);
    logic [11:0] channel0;
    logic [11:0] channel1;
    logic [11:0] channel2;
    logic [11:0] channel3;
    channel0 = 12'(index * 3 + 17);
    channel1 = 12'(index * 7 + 1000);
    channel2 = 12'(index ^ 12'hA5A);
    channel3 = 12'(4095 - index);
    return {16'(index), channel3, channel2, channel1, channel0};
  endfunction

  // A record read empty comes back valid, with the slot's intensities and no call.
  function automatic logic [127:0] sweep_drained_record(input int index);
    logic [63:0] cluster;
    cluster = sweep_cluster(index);
    return {1'b1, 1'b0, 78'b0, cluster[47:0]};
  endfunction

  bit sweep_restart_intake = 1'b0;  // core and both: a few clusters after every core reset
  bit sweep_streaming = 1'b0;       // reg: a slow stream under the reg resets
  int sweep_stream_count = 1280;
  bit sweep_stream_done = 1'b0;

  initial begin
    bit taken;
    wait (sweep_streaming);
    @(negedge core_clk);
    for (int i = 0; i < sweep_stream_count; i++) begin
      send_cluster(sweep_cluster(i), CLUSTER_TIMEOUT, taken);
      core_cycles(20);
    end
    sweep_stream_done = 1'b1;
  end

  initial begin
    bit taken;
    forever begin
      @(posedge core_rst_n);
      if (sweep_restart_intake) begin
        @(negedge core_clk);
        for (int i = 0; i < 4 && core_rst_n; i++) send_cluster(sweep_cluster(i), 150, taken);
      end
    end
  end

  realtime reset_assert_time = 0;
  realtime reset_release_time = 0;
  int outcome_before = 0;           // acknowledged before the reset
  int outcome_held = 0;             // acknowledged after the reset
  int outcome_lost = 0;             // never acknowledged

  task automatic sweep_reset(input string mode, input real delay_ns);
    wait (csr_req === 1'b1);
    #(delay_ns);
    wait_clear_of_edges();
    reset_assert_time = $realtime;
    if (mode == "core" || mode == "both") core_rst_n = 1'b0;
    if (mode == "reg" || mode == "both") reg_rst_n = 1'b0;
    #(clear_of_edges($realtime + RESET_MIN_NS) - $realtime);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  // One access with a minimum-length reset at delay_ns after its request,
  // then the stated outcome read back from the first reg_clk cycle on.
  task automatic sweep_step(input string mode, input bit write, input real delay_ns, input int step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] outcome;
    bit acknowledged;
    realtime ack_time;
    realtime lag;
    string label;

    old_value = step[0] ? 32'hC3A5_5A3C : 32'h3C5A_A5C3;
    new_value = ~old_value;
    if (write) label = $sformatf("%s reset %.2f ns into a write (step %0d)", mode, delay_ns, step);
    else label = $sformatf("%s reset %.2f ns into a read (step %0d)", mode, delay_ns, step);
    csr_write_register(ADDR_DET_THRESHOLD, old_value);
    expect_register(ADDR_DET_THRESHOLD, old_value, 32'hFFFF_FFFF, {label, ", set-up"});

    // leaves other data in the read-data register, so a stale answer shows
    expect_register(ADDR_ID, 32'h5050_0000 + w_calls, 32'hFFFF_FFFF, {label, ", set-up"});

    fork
      csr_access(write, ADDR_DET_THRESHOLD, new_value, 1'b1, read_data, acknowledged, ack_time);
      sweep_reset(mode, delay_ns);
    join

    if (!acknowledged) outcome_lost++;
    else if (ack_time <= reset_assert_time) outcome_before++;
    else outcome_held++;

    csr_read_register(ADDR_DET_THRESHOLD, first_read);
    csr_read_register(ADDR_DET_THRESHOLD, second_read);
    if (first_read !== second_read)
      fail($sformatf("%s: the first two reads after the reset disagree, %h then %h", label, first_read, second_read));

    // csr_ack is registered and sampled at the next reg_clk edge, so it rose one period before ack_time
    lag = REG_PERIOD_NS;
    if (mode == "core") begin
      if (!acknowledged)
        fail($sformatf("%s: the held access was never acknowledged", label));
      else if (ack_time > reset_assert_time + lag && ack_time < reset_release_time) begin
        outcome = write ? new_value : 32'd1;
        fail($sformatf("%s: acknowledged at %t, while the core was in reset", label, ack_time));
      end
      else if (ack_time <= reset_assert_time + lag) begin
        outcome = 32'd1;
        if (!write && read_data !== old_value)
          fail($sformatf("%s: read acknowledged before the reset returned %h, expected %h", label, read_data, old_value));
      end else begin
        outcome = write ? new_value : 32'd1;
        if (!write && read_data !== 32'd1)
          fail($sformatf("%s: read held over the reset returned %h, expected the reset value 1", label, read_data));
      end
      if (acknowledged && first_read !== outcome && ack_time <= reset_assert_time + lag)
        fail($sformatf("%s: register reads %h after the reset, expected %h (access acknowledged before the reset)",
                       label, first_read, outcome));
      else if (acknowledged && first_read !== outcome)
        fail($sformatf("%s: register reads %h after the reset, expected %h (access held over the reset)",
                       label, first_read, outcome));
    end else if (mode == "reg") begin
      if (write) begin
        if (acknowledged && first_read !== new_value)
          fail($sformatf("%s: write acknowledged before the reset, register reads %h, expected %h", label, first_read, new_value));
        else if (first_read !== old_value && first_read !== new_value)
          fail($sformatf("%s: register reads %h, neither the old %h nor the new %h", label, first_read, old_value, new_value));
      end else begin
        if (acknowledged && read_data !== old_value)
          fail($sformatf("%s: read returned %h, expected %h", label, read_data, old_value));
        if (first_read !== old_value)
          fail($sformatf("%s: register reads %h after a read, expected %h", label, first_read, old_value));
      end
    end else begin
      if (first_read !== 32'd1)
        fail($sformatf("%s: register reads %h after both resets, expected the reset value 1", label, first_read));
      if (acknowledged && ack_time <= reset_assert_time && !write && read_data !== old_value)
        fail($sformatf("%s: read acknowledged before the resets returned %h, expected %h", label, read_data, old_value));
    end
  endtask

  task automatic run_sweep(input string mode);
    logic [31:0] value;
    bit reg_mode;

    if (mode != "core" && mode != "reg" && mode != "both" && mode != "all") begin
      fail($sformatf("unknown +reset_sweep=%s", mode));
      return;
    end
    reg_mode = mode == "reg" || mode == "all";
    dram_zero = 1'b1;
    dram_base = 0;
    dram_length = 2048;
    dma_active = 1'b1;
    calls_mem[0] = {KIND_FILE_END, 32'h0};
    if (reg_mode) begin
      for (int i = 0; i < 1024; i++) drains_mem[i] = {KIND_ENTRY, sweep_drained_record(i)};
      drains_mem[1024] = {KIND_SEGMENT_END, 128'h0};
      drains_mem[1025] = {KIND_FILE_END, 128'h0};
    end else begin
      drains_mem[0] = {KIND_FILE_END, 128'h0};
    end

    // register map after the power-up reset
    csr_read_register(ADDR_ID, value);
    if (value[31:8] !== 24'h505000 || value[7:0] < 8'd4 || value[7:0] > 8'd6)
      fail($sformatf("ID reads %h, expected 0x50500000 + W with W from 4 to 6", value));
    else
      w_calls = int'(value[7:0]);
    check_reset_values("after the power-up reset");
    write_register_pattern(32'hFFFF_FFFF);
    check_register_pattern(32'hFFFF_FFFF, "all-ones pattern");
    write_register_pattern(32'h5555_AAAA);
    check_register_pattern(32'h5555_AAAA, "alternating pattern");
    csr_write_register(ADDR_UNLISTED, 32'hFFFF_FFFF);
    expect_register(ADDR_UNLISTED, 32'h0, 32'hFFFF_FFFF, "unlisted address");

    if (mode == "all") begin
      sweep_mode_run("reg");
      sweep_mode_run("core");
      sweep_mode_run("both");
    end else begin
      sweep_mode_run(mode);
    end
    finish_traffic();
  endtask

  task automatic sweep_mode_run(input string mode);
    logic [31:0] value;
    realtime start;
    realtime span;
    real step_ns;
    int step;
    bit acknowledged;
    realtime ack_time;

    outcome_before = 0;
    outcome_held = 0;
    outcome_lost = 0;

    // one minimum-length reset, then an access in the first reg_clk cycle after it
    write_register_pattern(32'hFFFF_FFFF);
    if (mode == "core") pulse_core_reset(RESET_MIN_NS);
    else if (mode == "reg") pulse_reg_reset(RESET_MIN_NS);
    else pulse_both_resets(RESET_MIN_NS);
    if (mode == "reg") check_register_pattern(32'hFFFF_FFFF, "core registers kept over a minimum-length reg reset");
    else check_reset_values($sformatf("after a minimum-length %s reset", mode));

    sweep_streaming = mode == "reg";
    sweep_restart_intake = mode != "reg";

    // length of an undisturbed access, which the sweep covers
    @(negedge reg_clk);
    start = $realtime;
    csr_access(1'b1, ADDR_DET_THRESHOLD, 32'h1234_5678, 1'b0, value, acknowledged, ack_time);
    @(posedge reg_clk);
    span = $realtime - start + 2 * REG_PERIOD_NS;
    $display("register access takes %.1f ns; sweeping %s resets over %.1f ns", $realtime - start, mode, span);

    step_ns = 2.9;
    step = 0;
    for (real delay = 0.0; delay <= span; delay = delay + step_ns) begin
      sweep_step(mode, 1'b1, delay, step);
      sweep_step(mode, 1'b0, delay, step + 1);
      step = step + 2;
    end
    $display("reset sweep (%s): %0d accesses, %0d acknowledged before the reset, %0d after it, %0d never",
             mode, step, outcome_before, outcome_held, outcome_lost);

    if (mode == "reg") begin
      wait (sweep_stream_done);
      for (int waited = 0; waited < 20000 && drains_mem[drain_pointer][131:128] === KIND_ENTRY; waited += 64)
        core_cycles(64);
      sweep_streaming = 1'b0;
    end
  endtask

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = $test$plusargs("reset_sweep") ? 4000 : 2000;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time", watchdog_us));
    finish_run();
  end

  // MAIN
  initial begin
    string folder;

    $timeformat(-9, 2, " ns", 12);
    for (int i = 0; i < 65536; i++) begin
      slot_live[i] = 1'b0;
      slot_cycle[i] = 0;
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("reset_sweep=%s", sweep_mode));
    workload = $test$plusargs("workload");
    void'($value$plusargs("in_gap=%d", in_gap));
    void'($value$plusargs("dma_delay=%d", dma_delay));
    void'($value$plusargs("dma_burst=%d", dma_burst));
    void'($value$plusargs("drain_stall=%d", drain_stall));
    void'($value$plusargs("call_stall=%d", call_stall));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    in_random = 32'h9E37_79B9 ^ (seed * 7919 + 1);
    load_random = 32'h85EB_CA6B ^ (seed * 104729 + 3);
    drain_random = 32'hC2B2_AE35 ^ (seed * 1299709 + 5);
    call_random = 32'h27D4_EB2F ^ (seed * 15485863 + 7);
    gap_random = 32'h1656_67B1 ^ (seed * 32452843 + 11);
    dma_wait = dma_delay;

    // Both clocks run a few cycles with the resets high before the resets
    // fall, so that the synchronizer outputs fall too. Registers that start
    // at 0 would otherwise see no reset edge, and those on a gated clock
    // would keep their start value.
    #(REG_PHASE_NS + 3 * REG_PERIOD_NS);
    wait_clear_of_edges();
    reset_applied = 1'b1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;

    if (case_name != "") begin
      folder = {"tests/cases/", case_name, "/"};

      // an entry no file line can hold shows a file that was not read
      script_mem[0] = {8'hFF, 136'h0};
      calls_mem[0] = {4'hF, 32'h0};
      drains_mem[0] = {4'hF, 128'h0};
      dram_mem[0] = 128'hDEAD_0000_0000_0000_0000_0000_0000_BEEF;
      $readmemh({folder, "script.hex"}, script_mem);
      $readmemh({folder, "calls.hex"}, calls_mem);
      $readmemh({folder, "drains.hex"}, drains_mem);
      $readmemh({folder, "dram.hex"}, dram_mem);
      if (script_mem[0] === {8'hFF, 136'h0} || calls_mem[0] === {4'hF, 32'h0}
          || drains_mem[0] === {4'hF, 128'h0} || dram_mem[0] === 128'hDEAD_0000_0000_0000_0000_0000_0000_BEEF) begin
        $display("ERROR: the files of case %s cannot be read from %s", case_name, folder);
        errors++;
        finish_run();
      end
    end else if (sweep_mode == "") begin
      $display("ERROR: give +case=<case> or +reset_sweep=<core|reg|both|all>");
      errors++;
      finish_run();
    end

    #(200.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_cycles(4);

    if (sweep_mode != "") run_sweep(sweep_mode);
    else run_script();

    $display("clusters %0d, loads %0d, calls %0d (%0d bounded, worst latency %0d cycles; %0d late behind a gap; %0d blank-slot calls unbounded), drains %0d",
             clusters_taken, loads_taken, calls_received, bounded_calls, worst_latency, gap_delayed_calls, unbounded_calls, drains_received);
    if (workload) begin
      if (clusters_taken > 0)
        $display("FIGURE clusters_per_kcycle %0d",
                 (longint'(clusters_taken) * 1000) / (last_intake_cycle - first_intake_cycle + 1));
      $display("FIGURE call_latency_cycles %0d", worst_latency);
      if (stall_cycles_after_first_batch > 0 && in_gap == 0 && dma_delay == 0 && dma_burst == 0
          && drain_stall == 0 && call_stall == 0)
        fail($sformatf("intake stalled %0d cycles after the first batch with the DMA and sinks always ready",
                       stall_cycles_after_first_batch));
    end
    finish_run();
  end

endmodule
