// Four-state check that no control output of nazca_ppc is unknown after reset.
`timescale 1ns/1ps
module nazca_ppc_xcheck_tb;

    reg          core_clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg  [63:0]  in_data = 64'bx;
    reg          load_valid = 1'b0;
    reg  [127:0] load_data = 128'bx;
    reg          drain_ready = 1'b0;
    reg          call_ready = 1'b0;
    reg          csr_req = 1'b0;
    reg          csr_write = 1'bx;
    reg  [7:0]   csr_addr = 8'bx;
    reg  [31:0]  csr_wdata = 32'bx;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [26:0]  scan_in = 27'bx;

    wire         in_ready;
    wire         load_ready;
    wire         drain_valid;
    wire [127:0] drain_data;
    wire         call_valid;
    wire [31:0]  call_data;
    wire         csr_ack;
    wire [31:0]  csr_rdata;
    wire [26:0]  scan_out;

    integer      cycle;
    integer      errors = 0;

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

    always #3.57 core_clk = ~core_clk;
    always #10.0 reg_clk = ~reg_clk;

    // CONTROL OUTPUTS
    task check_controls;
        begin
            if ($isunknown({in_ready, load_ready, drain_valid, call_valid, csr_ack, scan_out})) begin
                $display("XCHECK unknown control output at cycle %0d: in_ready=%b load_ready=%b drain_valid=%b call_valid=%b csr_ack=%b scan_out=%b",
                         cycle, in_ready, load_ready, drain_valid, call_valid, csr_ack, scan_out);
                errors = errors + 1;
            end
        end
    endtask

    // RESET, THEN IDLE WITH UNKNOWN DATA
    initial begin
        #100.0;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle >= 8)
                check_controls;
        end
        if (errors != 0) begin
            $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
            $finish;
        end
        $display("XCHECK PASS");
        $finish;
    end

endmodule
