// Two history banks of two SRAMs each, with read-data capture flops at their pins.
module ppc_part_banks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // ACCESS OF THIS CYCLE
    input  wire [1:0]   mem_enable,    // one bit per bank
    input  wire         mem_write,
    input  wire [7:0]   mem_addr,
    input  wire [127:0] mem_wdata,

    // READ DATA
    input  wire         read_bank,
    output wire [127:0] read_data
);

    // MACROS
    wire [63:0] dout0_lo;
    wire [63:0] dout0_hi;
    wire [63:0] dout1_lo;
    wire [63:0] dout1_hi;

    ppc_sram_256x64 u_bank0_lo (
        .clk    (clk),
        .enable (mem_enable[0]),
        .write  (mem_write),
        .addr   (mem_addr),
        .wdata  (mem_wdata[63:0]),
        .rdata  (dout0_lo)
    );

    ppc_sram_256x64 u_bank0_hi (
        .clk    (clk),
        .enable (mem_enable[0]),
        .write  (mem_write),
        .addr   (mem_addr),
        .wdata  (mem_wdata[127:64]),
        .rdata  (dout0_hi)
    );

    ppc_sram_256x64 u_bank1_lo (
        .clk    (clk),
        .enable (mem_enable[1]),
        .write  (mem_write),
        .addr   (mem_addr),
        .wdata  (mem_wdata[63:0]),
        .rdata  (dout1_lo)
    );

    ppc_sram_256x64 u_bank1_hi (
        .clk    (clk),
        .enable (mem_enable[1]),
        .write  (mem_write),
        .addr   (mem_addr),
        .wdata  (mem_wdata[127:64]),
        .rdata  (dout1_hi)
    );

    // CAPTURE ENABLES
    // A bank's capture flops are clocked only in the cycle after its read, so the
    // macro output reaches them with no logic in between.
    reg [1:0] capture_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= 2'b00;
        end else begin
            capture_q <= mem_enable & {2{~mem_write}};
        end
    end

    wire capture0_clk;
    wire capture1_clk;

    ppc_clock_gate u_capture0_gate (
        .clk         (clk),
        .enable      (capture_q[0]),
        .test_enable (scan_en),
        .gated_clk   (capture0_clk)
    );

    ppc_clock_gate u_capture1_gate (
        .clk         (clk),
        .enable      (capture_q[1]),
        .test_enable (scan_en),
        .gated_clk   (capture1_clk)
    );

    // CAPTURE FLOPS
    reg [127:0] capture0;
    reg [127:0] capture1;

    always @(posedge capture0_clk) begin
        capture0 <= {dout0_hi, dout0_lo};
    end

    always @(posedge capture1_clk) begin
        capture1 <= {dout1_hi, dout1_lo};
    end

    assign read_data = read_bank ? capture1 : capture0;

endmodule
