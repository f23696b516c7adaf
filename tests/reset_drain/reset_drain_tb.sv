// Core reset while slots and a bank drain are in flight, and from a random start state.
//
// The interface specification (Resets) says that after a core reset no call, drain or
// sample of the slots in flight appears, that drain_valid and call_valid are low while
// the core is in reset and until its synchronizer releases, and that a register access
// not acknowledged when the core enters reset is performed once after it.
//
// A round loads sixteen records marked valid, sends their clusters, waits for their
// sixteen calls (indices 0 to 15 in order; each slot of a valid record emits one), writes
// COMMAND.flush and takes the whole drain of the bank: 1,024 records, the sixteen issued
// ones written back with their intensities, then STATUS.drained. No drain may appear
// before the flush, and no call after the sixteenth.
//
// Each trial of the sweep starts a round after a core reset and resets the core again,
// for the minimum length (100 ns), a given number of core cycles after the round began;
// the 144 consecutive offsets reach from the first load through the calls, the flush and
// the drain's first turns of the slot wheel. After that reset the drain and call ports
// must stay idle for 400 core cycles, and STATUS must show the flush performed once
// after the reset (drained and intake_closed) when it was acknowledged after it, and
// undone when it was acknowledged before. Then a whole round must run as above, without
// another reset, so that a result or record of a lost slot that the reset left in the
// top's stores shows as a call or record out of place. A flush held over the reset has
// closed the intake, so after one the round follows a second core reset.
//
// With +random_start the simulator starts the design's registers and memories from
// random values instead of unknown ones; there is no sweep, and a round follows the
// power-up reset.
//
// Only the block's ports are judged. The partitions' drain and call pins are read at
// each reset only to count the trials in which a partition held a record or a call
// result on its pin; the run fails unless some trials met each, so a sweep that never
// meets those cases cannot pass.
`timescale 1ns/1ps
module reset_drain_tb;

    localparam real CORE_HALF_NS = 3.57;
    localparam real REG_HALF_NS = 10.0;
    localparam real RESET_MIN_NS = 100.0;     // Interface, Resets
    localparam int  CLUSTERS = 16;            // slots issued before each flush
    localparam int  BANK_RECORDS = 1024;      // a flush drains the whole bank
    localparam int  QUIET_CYCLES = 400;       // idle core cycles checked after a reset
    localparam int  TIMEOUT_CYCLES = 4000;
    localparam int  CSR_TIMEOUT = 200;        // reg_clk cycles

    localparam logic [7:0]  ADDR_ID = 8'h00;
    localparam logic [7:0]  ADDR_COMMAND = 8'h02;
    localparam logic [7:0]  ADDR_STATUS = 8'h06;
    localparam logic [31:0] COMMAND_FLUSH = 32'h2;
    localparam int          STATUS_DRAINED = 11;
    localparam int          STATUS_CLOSED = 12;

    reg          core_clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          core_rst_n = 1'b1;
    reg          reg_rst_n = 1'b1;
    reg          in_valid = 1'b0;
    reg  [63:0]  in_data = 64'd0;
    reg          load_valid = 1'b0;
    reg  [127:0] load_data = 128'd0;
    reg          drain_ready = 1'b1;
    reg          call_ready = 1'b1;
    reg          csr_req = 1'b0;
    reg          csr_write = 1'b0;
    reg  [7:0]   csr_addr = 8'd0;
    reg  [31:0]  csr_wdata = 32'd0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [26:0]  scan_in = 27'd0;

    wire         in_ready;
    wire         load_ready;
    wire         drain_valid;
    wire [127:0] drain_data;
    wire         call_valid;
    wire [31:0]  call_data;
    wire         csr_ack;
    wire [31:0]  csr_rdata;
    wire [26:0]  scan_out;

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

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(REG_HALF_NS) reg_clk = ~reg_clk;

    int errors = 0;
    string stage = "power-up";                // named in every error

    task automatic fail(input string message);
        begin
            $display("ERROR %0.2f ns, %s: %s", $realtime, stage, message);
            errors = errors + 1;
        end
    endtask

    // PORT MONITOR
    // Inputs change at falling core_clk edges, between the rising edges on which
    // transfers happen, and the monitor reads the outputs 0.1 ns later, after a reset
    // asserted at that edge has acted. A valid and ready seen here transfer at the next
    // rising edge.
    bit          checking = 1'b0;         // set once the power-up reset has begun
    bit          quiet_drain = 1'b1;      // no drain may be offered
    bit          quiet_call = 1'b1;       // no call may be offered
    int          release_edges = 100;     // rising edges since core_rst_n last rose
    int          drain_count = 0;         // drain transfers since the round's flush
    int          call_count = 0;          // call transfers since the round began
    logic [127:0] drained [0:BANK_RECORDS-1];
    logic [31:0] called [0:CLUSTERS-1];

    always @(posedge core_clk) begin
        if (!core_rst_n)
            release_edges = 0;
        else if (release_edges < 100)
            release_edges = release_edges + 1;
    end

    always begin
        @(negedge core_clk);
        #0.1;
        if (checking) begin
            // In reset and until the synchronizer releases (four rising edges after the
            // reset pin rises), nothing is offered or accepted.
            if (!core_rst_n || release_edges < 4) begin
                if ({in_ready, load_ready, drain_valid, call_valid} !== 4'b0000)
                    fail($sformatf("in reset: in_ready %b load_ready %b drain_valid %b call_valid %b",
                                   in_ready, load_ready, drain_valid, call_valid));
            end else begin
                if ($isunknown({in_ready, load_ready, drain_valid, call_valid}))
                    fail($sformatf("unknown handshake output: in_ready %b load_ready %b drain_valid %b call_valid %b",
                                   in_ready, load_ready, drain_valid, call_valid));
                if (quiet_call && call_valid !== 1'b0)
                    fail($sformatf("call_valid %b with call_data %h where no call may come", call_valid, call_data));
                if (quiet_drain && drain_valid !== 1'b0)
                    fail($sformatf("drain_valid %b with drain_data %h where no drain may come", drain_valid, drain_data));
                if (call_valid === 1'b1 && call_ready) begin
                    if (call_count < CLUSTERS)
                        called[call_count] = call_data;
                    call_count = call_count + 1;
                end
                if (drain_valid === 1'b1 && drain_ready) begin
                    if (drain_count < BANK_RECORDS)
                        drained[drain_count] = drain_data;
                    drain_count = drain_count + 1;
                end
            end
        end
    end

    // STIMULUS
    bit abort = 1'b0;                         // a trial's reset ends the round's streams

    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // A core reset of the minimum length, asserted now (at a falling core_clk edge),
    // then the synchronizer's four edges.
    task automatic core_reset;
        begin
            core_rst_n = 1'b0;
            #(RESET_MIN_NS);
            core_rst_n = 1'b1;
            @(negedge core_clk);
            while (release_edges < 4) @(negedge core_clk);
        end
    endtask

    function automatic logic [47:0] cluster_raw(input int index);
        logic [11:0] base;
        begin
            base = 12'h100 + 12'(index * 37);
            cluster_raw = {base + 12'h300, base + 12'h200, base + 12'h100, base};
        end
    endfunction

    // A loaded record: valid, not missing, a past pass's intensities, no past calls.
    function automatic logic [127:0] loaded_record(input int index);
        loaded_record = {2'b10, 78'd0, cluster_raw(index + 100)};
    endfunction

    task automatic send_loads;
        int waited;
        begin
            for (int i = 0; i < CLUSTERS && !abort; i++) begin
                load_valid = 1'b1;
                load_data = loaded_record(i);
                waited = 0;
                while (load_ready !== 1'b1 && waited < TIMEOUT_CYCLES && !abort) begin
                    @(negedge core_clk);
                    waited = waited + 1;
                end
                if (waited >= TIMEOUT_CYCLES) fail($sformatf("load of record %0d not taken", i));
                if (!abort) @(negedge core_clk);
            end
            load_valid = 1'b0;
        end
    endtask

    task automatic send_clusters;
        int waited;
        begin
            for (int i = 0; i < CLUSTERS && !abort; i++) begin
                in_valid = 1'b1;
                in_data = {16'(i), cluster_raw(i)};
                waited = 0;
                while (in_ready !== 1'b1 && waited < TIMEOUT_CYCLES && !abort) begin
                    @(negedge core_clk);
                    waited = waited + 1;
                end
                if (waited >= TIMEOUT_CYCLES) fail($sformatf("cluster %0d not taken", i));
                if (!abort) @(negedge core_clk);
            end
            in_valid = 1'b0;
        end
    endtask

    // One four-phase register access; returns at a falling core_clk edge. ack_rise is
    // the rising reg_clk edge at which csr_ack rose (it is read at falling edges).
    task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output realtime ack_rise);
        int waited;
        begin
            @(negedge reg_clk);
            csr_req = 1'b1;
            csr_write = write;
            csr_addr = addr;
            csr_wdata = wdata;
            waited = 0;
            do begin
                @(negedge reg_clk);
                waited = waited + 1;
            end while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT);
            if (csr_ack !== 1'b1) fail($sformatf("register access to %h not acknowledged", addr));
            ack_rise = $realtime - REG_HALF_NS;
            rdata = csr_rdata;
            csr_req = 1'b0;
            waited = 0;
            do begin
                @(negedge reg_clk);
                waited = waited + 1;
            end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
            if (csr_ack !== 1'b0) fail($sformatf("csr_ack to %h stays high", addr));
            @(negedge core_clk);
        end
    endtask

    task automatic csr_read(input logic [7:0] addr, output logic [31:0] rdata);
        realtime unused;
        csr_access(1'b0, addr, 32'd0, rdata, unused);
    endtask

    // ROUND
    // The phases of a round; a trial's reset sets abort, which ends the loads, the
    // clusters and the waits, but never a register access once its request is up.
    bit          flush_sent;
    realtime     flush_ack;

    task automatic round(input bit judged);
        logic [31:0] unused;
        logic [31:0] status;
        int waited;
        begin
            flush_sent = 1'b0;
            call_count = 0;
            drain_count = 0;
            quiet_call = 1'b0;
            quiet_drain = 1'b1;
            fork
                send_loads;
                send_clusters;
            join
            waited = 0;
            while (call_count < CLUSTERS && waited < TIMEOUT_CYCLES && !abort) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (!abort) begin
                quiet_call = 1'b1;
                if (call_count < CLUSTERS)
                    fail($sformatf("%0d of %0d calls", call_count, CLUSTERS));
                for (int i = 0; i < CLUSTERS && i < call_count; i++) begin
                    if (called[i][31:16] !== 16'(i))
                        fail($sformatf("call %0d is for index %0d (call word %h), expected index %0d",
                                       i, called[i][31:16], called[i], i));
                end
                quiet_drain = 1'b0;
                flush_sent = 1'b1;
                csr_access(1'b1, ADDR_COMMAND, COMMAND_FLUSH, unused, flush_ack);
            end
            waited = 0;
            while (drain_count < BANK_RECORDS && waited < TIMEOUT_CYCLES && !abort) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (!abort) begin
                if (drain_count < BANK_RECORDS)
                    fail($sformatf("%0d of %0d records drained", drain_count, BANK_RECORDS));
                status = 32'd0;
                for (int poll = 0; poll < 20 && status[STATUS_DRAINED] !== 1'b1; poll++)
                    csr_read(ADDR_STATUS, status);
                if (status[STATUS_DRAINED] !== 1'b1)
                    fail($sformatf("STATUS %h, drained not set", status));
                core_cycles(QUIET_CYCLES);
                if (drain_count != BANK_RECORDS)
                    fail($sformatf("%0d records drained, expected %0d", drain_count, BANK_RECORDS));
                if (call_count != CLUSTERS)
                    fail($sformatf("%0d calls, expected %0d", call_count, CLUSTERS));
                for (int i = 0; i < CLUSTERS; i++) begin
                    if (drained[i][127:126] !== 2'b10 || drained[i][47:0] !== cluster_raw(i))
                        fail($sformatf("drained record %0d is %h, expected valid, not missing, raw %h",
                                       i, drained[i], cluster_raw(i)));
                end
                if (judged)
                    $display("%s: %0d calls, %0d records drained, STATUS %h", stage, call_count, drain_count, status);
            end
        end
    endtask

    // TRIALS
    int first_offset = 0;
    int offset_count = 144;
    int armed_drain = 0;
    int armed_call = 0;
    int held = 0;
    int trials = 0;

    task automatic reset_trial(input int offset);
        logic [31:0] status;
        logic [3:0] drain_pins;
        logic [3:0] call_pins;
        realtime reset_time;
        bit ack_later;
        begin
            stage = $sformatf("offset %0d", offset);
            core_reset;
            abort = 1'b0;
            fork
                round(1'b0);
                begin
                    core_cycles(offset);
                    drain_pins = {dut.u_part3.drain_valid, dut.u_part2.drain_valid,
                                  dut.u_part1.drain_valid, dut.u_part0.drain_valid};
                    call_pins = {dut.u_part3.call_valid, dut.u_part2.call_valid,
                                 dut.u_part1.call_valid, dut.u_part0.call_valid};
                    if (drain_pins != 4'b0000) armed_drain = armed_drain + 1;
                    if (call_pins != 4'b0000) armed_call = armed_call + 1;
                    $display("TRIAL offset %0d: %0d calls and %0d records at the ports before the reset, partition call pins %b, drain pins %b",
                             offset, call_count, drain_count, call_pins, drain_pins);
                    abort = 1'b1;
                    quiet_call = 1'b1;
                    quiet_drain = 1'b1;
                    reset_time = $realtime;
                    core_reset;
                end
            join
            abort = 1'b0;
            core_cycles(QUIET_CYCLES);
            ack_later = 1'b0;
            if (flush_sent) begin
                csr_read(ADDR_STATUS, status);
                // A flush acknowledged more than 2 ns after the reset began was held over
                // it. One acknowledged within 2 ns may have been taken with the reset (the
                // specification, Clocks and resets), so either outcome stands there.
                if (flush_ack > reset_time + 2.0) begin
                    held = held + 1;
                    ack_later = 1'b1;
                    if (status[STATUS_CLOSED:STATUS_DRAINED] !== 2'b11)
                        fail($sformatf("flush held over the reset, STATUS %h, expected drained and intake_closed",
                                       status));
                end else if (flush_ack < reset_time) begin
                    if (status[STATUS_CLOSED:STATUS_DRAINED] !== 2'b00)
                        fail($sformatf("flush acknowledged before the reset, STATUS %h, expected drained and intake_closed clear",
                                       status));
                end else if (status[STATUS_CLOSED:STATUS_DRAINED] === 2'b11) begin
                    ack_later = 1'b1;
                end else if (status[STATUS_CLOSED:STATUS_DRAINED] !== 2'b00) begin
                    fail($sformatf("flush acknowledged with the reset, STATUS %h", status));
                end
            end
            // the round after the reset; a flush performed after it has closed the intake
            stage = $sformatf("offset %0d, round after the reset", offset);
            if (ack_later) core_reset;
            round(1'b0);
            trials = trials + 1;
        end
    endtask

    initial begin
        logic [31:0] id;
        bit random_start;

        random_start = $test$plusargs("random_start");
        void'($value$plusargs("first=%d", first_offset));
        void'($value$plusargs("count=%d", offset_count));

        // Power-up reset of both domains, 100 ns long. The resets fall at 1 ns, before the
        // first clock edge, so that the registers see an edge of them: a pin low from
        // time 0 would reset nothing until a clock edge.
        #1.0;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        checking = 1'b1;
        #(RESET_MIN_NS);
        @(negedge core_clk);
        reg_rst_n = 1'b1;
        core_rst_n = 1'b1;
        while (release_edges < 4) @(negedge core_clk);
        core_cycles(QUIET_CYCLES);
        csr_read(ADDR_ID, id);
        if (id[31:8] !== 24'h505000)
            fail($sformatf("ID reads %h", id));

        if (random_start) begin
            stage = "round after the power-up reset";
            round(1'b1);
        end else begin
            for (int offset = first_offset; offset < first_offset + offset_count; offset++)
                reset_trial(offset);
            $display("%0d trials: %0d with a call result and %0d with a record on a partition's pin at the reset, %0d flushes held over the reset",
                     trials, armed_call, armed_drain, held);
            if (armed_call == 0)
                fail("no trial reset the core while a partition held a call result on its pin");
            if (armed_drain == 0)
                fail("no trial reset the core while a partition held a record on its drain pin");
            stage = "last round";
            core_reset;
            round(1'b1);
        end

        if (errors != 0) begin
            $display("RESET DRAIN FAIL: %0d errors", errors);
            $error("RESET DRAIN FAIL");
            $finish;
        end
        $display("RESET DRAIN PASS");
        $finish;
    end

endmodule
