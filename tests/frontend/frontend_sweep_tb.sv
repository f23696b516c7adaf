// Core reset swept through one register access of the front end, in steps.
`timescale 1ns/1ps

module frontend_sweep_tb;

    // CLOCKS
    // The frame holds one trial and is a whole number of periods of both clocks, so every
    // trial sees the same phase between them and differs only in the reset time.
    localparam real REG_PERIOD_NS  = 20.0;
    localparam real CORE_PERIOD_NS = 7.14;
    localparam real FRAME_NS       = 7140.0;

    // TRIAL TIMES FROM THE FRAME'S START
    localparam real RELEASE_NS   = 101.0;
    localparam real FIRST_NS     = 211.0;
    localparam real ACCESS_NS    = 951.0;
    localparam real READBACK_NS  = 2500.0;
    localparam real RESET_NS     = 200.0;
    localparam real ACK_BOUND_NS = 1500.0;

    localparam [7:0]  ADDR_DET_THRESHOLD = 8'h04;
    localparam [7:0]  ADDR_OTHER         = 8'h05;
    localparam [31:0] OTHER_VALUE        = 32'h0000_0055;
    localparam [31:0] NEW_VALUE          = 32'h19d0_f6da;
    localparam [31:0] OLD_VALUE          = 32'he62f_0925;
    localparam [31:0] RESET_VALUE        = 32'h0000_0001;

    reg         core_clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg         csr_req = 1'b0;
    reg         csr_write = 1'b0;
    reg  [7:0]  csr_addr = 8'h00;
    reg  [31:0] csr_wdata = 32'h0;
    wire        csr_ack;
    wire [31:0] csr_rdata;
    wire        core_in_reset;
    wire        register_access;
    wire        held_write;
    wire [7:0]  held_address;
    wire [31:0] held_data;
    wire [31:0] det_threshold;

    real core_phase_ns = 0.0;
    real grace_ns = 2.0;            // an acknowledge this soon after the core reset counts as before it

    initial begin
        #10.0;
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD_NS / 2.0);
            reg_clk = 1'b0;
            #(REG_PERIOD_NS / 2.0);
        end
    end

    initial begin
        void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
        #(core_phase_ns);
        forever begin
            core_clk = 1'b1;
            #(CORE_PERIOD_NS / 2.0);
            core_clk = 1'b0;
            #(CORE_PERIOD_NS / 2.0);
        end
    end

    frontend_harness u_harness (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .csr_req         (csr_req),
        .csr_write       (csr_write),
        .csr_addr        (csr_addr),
        .csr_wdata       (csr_wdata),
        .csr_ack         (csr_ack),
        .csr_rdata       (csr_rdata),
        .core_in_reset   (core_in_reset),
        .register_access (register_access),
        .held_write      (held_write),
        .held_address    (held_address),
        .held_data       (held_data),
        .det_threshold   (det_threshold)
    );

    // CELL DELAYS
    // The front end's netlist takes the delays of its cells from +sdf=FILE.
    initial begin
        string sdf_file;
        if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, u_harness.u_bridge_reg);
    end

    // CORE ACCESSES
    // Every access the core performs, with what it took from the front end.
    localparam int MAX_ACCESSES = 64;
    int       access_count = 0;
    realtime  access_time [MAX_ACCESSES];
    bit       access_write [MAX_ACCESSES];
    bit [7:0] access_address [MAX_ACCESSES];
    bit [31:0] access_data [MAX_ACCESSES];

    always @(posedge core_clk) begin
        if (register_access === 1'b1 && access_count < MAX_ACCESSES) begin
            access_time[access_count]    = $realtime;
            access_write[access_count]   = held_write;
            access_address[access_count] = held_address;
            access_data[access_count]    = held_data;
            access_count++;
        end
    end

    // ACKNOWLEDGE MONITOR
    realtime ack_rise_time;
    bit      ack_rise_seen = 1'b0;

    always @(posedge csr_ack) begin
        if (!ack_rise_seen) begin
            ack_rise_time = $realtime;
            ack_rise_seen = 1'b1;
        end
    end

    // REQUESTER
    // A reg_clk requester: it drives the port 1 ns after an edge and samples it at edges.
    task automatic wait_ack(input bit level, input realtime limit, output bit seen, output logic [31:0] data);
        seen = 1'b0;
        while (!seen && $realtime < limit) begin
            @(posedge reg_clk);
            if (csr_ack === level) begin
                seen = 1'b1;
                data = csr_rdata;
            end
        end
    endtask

    task automatic access(input bit write, input [7:0] address, input [31:0] data, input realtime limit,
                          output bit done, output logic [31:0] read_data);
        bit seen;
        logic [31:0] ignored;
        @(posedge reg_clk);
        #1.0;
        csr_req   = 1'b1;
        csr_write = write;
        csr_addr  = address;
        csr_wdata = data;
        wait_ack(1'b1, limit, seen, read_data);
        done = seen;
        if (!seen) return;
        #1.0;
        csr_req = 1'b0;
        wait_ack(1'b0, limit, seen, ignored);
        done = seen;
    endtask

    task automatic wait_until(input realtime when);
        if (when > $realtime) #(when - $realtime);
    endtask

    // ONE TRIAL
    string verdict;
    string outcome;

    task automatic trial(input int frame, input bit write, input real fall_ns);
        realtime start;
        realtime fall;
        realtime rise;
        bit done;
        bit acknowledged;
        logic [31:0] read_data;
        logic [31:0] ignored;
        logic [31:0] readback;
        int before_count;
        int after_count;
        int after_index;

        start = frame * FRAME_NS;
        wait_until(start);
        access_count = 0;
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        csr_req    = 1'b0;
        wait_until(start + RELEASE_NS);
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;

        // set-up: the old value, then another address and data left in the held request
        wait_until(start + FIRST_NS);
        verdict = "";
        if (!write) begin
            access(1'b1, ADDR_DET_THRESHOLD, OLD_VALUE, start + ACCESS_NS - 40.0, done, ignored);
            if (!done) verdict = "set-up write not acknowledged";
        end
        access(1'b1, ADDR_OTHER, OTHER_VALUE, start + ACCESS_NS - 40.0, done, ignored);
        if (!done && verdict == "") verdict = "set-up write not acknowledged";

        // the swept access and the core reset
        fall = start + fall_ns;
        rise = fall + RESET_NS;
        wait_until(start + ACCESS_NS - 1.0 - REG_PERIOD_NS);
        ack_rise_seen = 1'b0;
        before_count = access_count;
        fork
            begin
                access(write, ADDR_DET_THRESHOLD, NEW_VALUE, start + ACCESS_NS + ACK_BOUND_NS, acknowledged,
                       read_data);
            end
            begin
                wait_until(fall);
                core_rst_n = 1'b0;
                wait_until(rise);
                core_rst_n = 1'b1;
            end
        join

        // what the core performed after the reset, then the register read back
        after_count = 0;
        after_index = -1;
        for (int i = before_count; i < access_count; i++) begin
            if (access_time[i] > rise) begin
                after_count++;
                after_index = i;
            end
        end
        wait_until(start + READBACK_NS);
        access(1'b0, ADDR_DET_THRESHOLD, 32'h0, start + READBACK_NS + ACK_BOUND_NS, done, readback);

        // the outcome against the two that the interface allows
        outcome = "";
        if (verdict != "") begin
            outcome = "error";
        end else if (!ack_rise_seen) begin
            outcome = "hang";
            verdict = "csr_ack never rose";
        end else if (!acknowledged) begin
            outcome = "hang";
            verdict = "csr_ack did not fall after the request";
        end else if (!done) begin
            outcome = "hang";
            verdict = "the read back was not acknowledged";
        end else if (ack_rise_time > fall + grace_ns && ack_rise_time < rise) begin
            outcome = "in-reset";
            verdict = $sformatf("acknowledged %.2f ns after the core reset, while the core was in reset",
                                ack_rise_time - fall);
        end else if (ack_rise_time <= fall + grace_ns) begin
            outcome = "before";
            if (after_count != 0)
                verdict = $sformatf("acknowledged with the reset and performed %0d times after it", after_count);
            else if (write && readback !== RESET_VALUE)
                verdict = $sformatf("register reads %h after the reset, expected the reset value", readback);
            else if (!write && read_data !== OLD_VALUE)
                verdict = $sformatf("read returned %h, expected the old value %h", read_data, OLD_VALUE);
        end else begin
            outcome = "held";
            if (after_count != 1)
                verdict = $sformatf("held access performed %0d times after the reset", after_count);
            else if (access_write[after_index] !== write || access_address[after_index] !== ADDR_DET_THRESHOLD
                     || (write && access_data[after_index] !== NEW_VALUE))
                verdict = $sformatf("performed as write %0d to %h with %h", access_write[after_index],
                                    access_address[after_index], access_data[after_index]);
            else if (write && readback !== NEW_VALUE)
                verdict = $sformatf("register reads %h after the reset, expected %h", readback, NEW_VALUE);
            else if (!write && read_data !== RESET_VALUE)
                verdict = $sformatf("read returned %h, expected the reset value", read_data);
        end
        $display("TRIAL %s %.2f %s %.2f %s%s", write ? "write" : "read", fall_ns, outcome,
                 ack_rise_seen ? ack_rise_time - start : -1.0, verdict == "" ? "ok" : "FAIL ", verdict);
    endtask

    // SWEEP
    initial begin
        string mode;
        real from_ns;
        real to_ns;
        int step_ps;
        int first;
        int count;
        int frame;

        if (!$value$plusargs("mode=%s", mode)) mode = "write";
        if (!$value$plusargs("from_ns=%f", from_ns)) from_ns = 950.0;
        if (!$value$plusargs("to_ns=%f", to_ns)) to_ns = 1090.0;
        if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 10;
        if (!$value$plusargs("first=%d", first)) first = 0;
        if (!$value$plusargs("count=%d", count)) count = 1 << 30;
        void'($value$plusargs("grace_ns=%f", grace_ns));
        if (mode != "write" && mode != "read") begin
            $display("SWEEP ERROR unknown +mode=%s", mode);
            $finish;
        end

        frame = 0;
        for (int index = first; index < first + count; index++) begin
            real fall_ns;
            fall_ns = from_ns + index * step_ps / 1000.0;
            if (fall_ns > to_ns + 0.0005) break;
            trial(frame, mode == "write", fall_ns);
            frame++;
        end
        $display("SWEEP DONE %0d trials", frame);
        $finish;
    end

endmodule
