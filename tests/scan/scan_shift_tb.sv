// Scan shift through every chain of a routed netlist, checked against the traced lengths.
`timescale 1ns/1ps
module scan_shift_tb;

    import scan_chains_pkg::*;

    localparam real PERIOD = 40.0;             // 25 MHz shift on both clock pins
    localparam int  COMPARED = 512;            // bits checked after the longest chain is flushed
    localparam int  CYCLES = LONGEST + COMPARED;

    logic                clock = 1'b0;
    logic                core_rst_n = 1'b0;
    logic                reg_rst_n = 1'b0;
    logic                scan_en = 1'b1;
    logic                test_mode = 1'b1;
    logic [CHAINS-1:0]   scan_in = '0;
    wire  [CHAINS-1:0]   scan_out;
    logic [511:0]        noise = '0;           // functional inputs, random in every cycle

    logic [CHAINS-1:0]   applied [CYCLES];
    logic [CHAINS-1:0]   observed [CYCLES];
    int unsigned         seed = 1;
    int                  failed_chains = 0;

    // DESIGN UNDER TEST
    generate
        if (PARTITION) begin : g_partition
            ppc_partition dut (
                .core_clk         (clock),
                .core_rst_n       (core_rst_n),
                .scan_en          (scan_en),
                .test_mode        (test_mode),
                .scan_in          (scan_in),
                .scan_out         (scan_out),
                .in_valid         (noise[0]),
                .in_ready         (),
                .in_data          (noise[66:0]),
                .load_valid       (noise[67]),
                .load_ready       (),
                .load_data        (noise[204:68]),
                .drain_valid      (),
                .drain_ready      (noise[205]),
                .drain_data       (),
                .call_valid       (),
                .call_data        (),
                .est_valid        (),
                .est_data         (),
                .coef_valid       (noise[206]),
                .coef_addr        (noise[211:207]),
                .coef_data        (noise[221:212]),
                .bank_drain_valid (noise[222]),
                .bank_drain_id    (noise[223])
            );
        end else begin : g_top
            nazca_ppc dut (
                .core_clk    (clock),
                .core_rst_n  (core_rst_n),
                .reg_clk     (clock),
                .reg_rst_n   (reg_rst_n),
                .scan_en     (scan_en),
                .test_mode   (test_mode),
                .scan_in     (scan_in),
                .scan_out    (scan_out),
                .in_valid    (noise[0]),
                .in_ready    (),
                .in_data     (noise[64:1]),
                .load_valid  (noise[65]),
                .load_ready  (),
                .load_data   (noise[193:66]),
                .drain_valid (),
                .drain_ready (noise[194]),
                .drain_data  (),
                .call_valid  (),
                .call_ready  (noise[195]),
                .call_data   (),
                .csr_req     (noise[196]),
                .csr_ack     (),
                .csr_write   (noise[197]),
                .csr_addr    (noise[205:198]),
                .csr_wdata   (noise[237:206]),
                .csr_rdata   ()
            );
        end
    endgenerate

    // Whether scan_out[chain] repeats scan_in[source] after delay cycles, for the diagnosis.
    function automatic bit follows(int chain, int source, int delay, bit inverted);
        for (int t = delay; t < CYCLES; t++)
            if (observed[t][chain] !== (applied[t - delay][source] ^ inverted))
                return 1'b0;
        return 1'b1;
    endfunction

    // CHECK OF ONE CHAIN
    // The output before posedge t must be the input applied before posedge t - length.
    function automatic int mismatches_at(int chain, int delay, output int unknown);
        int errors = 0;
        unknown = 0;
        for (int t = delay; t < CYCLES; t++) begin
            if ($isunknown(observed[t][chain]))
                unknown++;
            else if (observed[t][chain] !== (applied[t - delay][chain] ^ INVERTED[chain]))
                errors++;
        end
        return errors;
    endfunction

    // The first cycles read out the reset state, known where the flop has a reset.
    task automatic check_chain(int chain);
        int length = LENGTH[chain];
        int unknown;
        int errors = mismatches_at(chain, length, unknown);
        int flush_checked = 0;
        int flush_errors = 0;
        int first = -1;
        for (int t = 0; t < length; t++)
            if (FLUSH_KNOWN[chain][t]) begin
                flush_checked++;
                if (observed[t][chain] !== FLUSH_VALUE[chain][t]) begin
                    if (flush_errors == 0)
                        $display("chain %2d: reset state wrong at shift cycle %0d, scan_out=%b expected %b",
                                 chain, t, observed[t][chain], FLUSH_VALUE[chain][t]);
                    flush_errors++;
                end
            end
        for (int t = length; t < CYCLES && first < 0; t++)
            if (observed[t][chain] !== (applied[t - length][chain] ^ INVERTED[chain]))
                first = t;
        $display("chain %2d: length %4d, %4d bits compared, %0d mismatches, %0d unknown, reset state %0d of %0d bits wrong",
                 chain, length, CYCLES - length, errors, unknown, flush_errors, flush_checked);
        if (errors != 0 || unknown != 0 || flush_errors != 0)
            failed_chains++;
        if (errors != 0 || unknown != 0) begin
            int found = -1;
            int source = -1;
            bit inverted;
            $display("chain %2d: first mismatch at shift cycle %0d, scan_out=%b expected %b", chain, first,
                     observed[first][chain], applied[first - length][chain] ^ INVERTED[chain]);
            for (int input_chain = 0; input_chain < CHAINS && found < 0; input_chain++)
                for (int delay = 0; delay <= CYCLES - COMPARED / 2 && found < 0; delay++)
                    for (int polarity = 0; polarity < 2 && found < 0; polarity++)
                        if (follows(chain, input_chain, delay, polarity)) begin
                            found = delay;
                            source = input_chain;
                            inverted = polarity;
                        end
            if (found >= 0)
                $display("chain %2d: scan_out[%0d] follows scan_in[%0d]%s delayed by %0d cycles, expected scan_in[%0d] by %0d",
                         chain, chain, source, inverted ? " inverted" : "", found, chain, length);
            else
                $display("chain %2d: scan_out[%0d] follows no scan input at a delay below %0d", chain, chain, CYCLES - COMPARED / 2 + 1);
        end
    endtask

    // SHIFT
    // Each cycle strobes scan_out and applies new inputs with the clocks low, then raises
    // both clocks at mid-cycle, as a tester does.
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int t = 0; t < CYCLES; t++)
            for (int chain = 0; chain < CHAINS; chain++)
                applied[t][chain] = $urandom_range(1);

        // reset pulse with the clocks stopped
        #(PERIOD);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #(PERIOD);

        for (int t = 0; t < CYCLES; t++) begin
            observed[t] = scan_out;
            scan_in = applied[t];
            for (int word = 0; word < $bits(noise) / 32; word++)
                noise[word * 32 +: 32] = $urandom;
            #(PERIOD / 2) clock = 1'b1;
            #(PERIOD / 2) clock = 1'b0;
        end

        for (int chain = 0; chain < CHAINS; chain++)
            check_chain(chain);
        if (failed_chains == 0)
            $display("SCAN SHIFT PASS: %0d chains of %s, %0d shift cycles", CHAINS, DESIGN, CYCLES);
        else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains of %s", failed_chains, CHAINS, DESIGN);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
