// Shadow and working coefficient sets of one partition.
module ppc_part_coef #(
    parameter W = 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    // COEFFICIENT BUS
    input  wire            coef_valid,
    input  wire [4:0]      coef_addr,
    input  wire [9:0]      coef_data,

    // COMMITS
    input  wire            commit_matrix,
    input  wire            commit_row,

    // WORKING SET
    output wire [159:0]    matrix,       // M[r][c] at 10*(4r+c)
    output wire [10*W-1:0] lag,          // lag[k] at 10*(k-1)
    output wire [9:0]      lead
);

    // PIN REGISTERS
    reg       write_q;
    reg [4:0] addr_q;
    reg [9:0] data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            addr_q  <= 5'd0;
            data_q  <= 10'd0;
        end else begin
            write_q <= coef_valid;
            addr_q  <= coef_addr;
            data_q  <= coef_data;
        end
    end

    // CLOCK GATES
    wire shadow_clk;
    wire matrix_clk;
    wire row_clk;

    ppc_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (write_q),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    ppc_clock_gate u_matrix_gate (
        .clk         (clk),
        .enable      (commit_matrix),
        .test_enable (scan_en),
        .gated_clk   (matrix_clk)
    );

    ppc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (commit_row),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    // CROSSTALK MATRIX
    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_matrix
            localparam [4:0] ADDR  = n;
            localparam [9:0] RESET = (n % 5 == 0) ? 10'd256 : 10'd0;
            reg [9:0] shadow;
            reg [9:0] working;

            always @(posedge shadow_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow <= RESET;
                end else if (write_q && addr_q == ADDR) begin
                    shadow <= data_q;
                end
            end

            always @(posedge matrix_clk or negedge rst_n) begin
                if (!rst_n) begin
                    working <= RESET;
                end else begin
                    working <= shadow;
                end
            end

            assign matrix[10*n +: 10] = working;
        end
    endgenerate

    // PHASING ROW
    generate
        for (n = 0; n < W; n = n + 1) begin : g_lag
            localparam [4:0] ADDR = 16 + n;
            reg [9:0] shadow;
            reg [9:0] working;

            always @(posedge shadow_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow <= 10'd0;
                end else if (write_q && addr_q == ADDR) begin
                    shadow <= data_q;
                end
            end

            always @(posedge row_clk or negedge rst_n) begin
                if (!rst_n) begin
                    working <= 10'd0;
                end else begin
                    working <= shadow;
                end
            end

            assign lag[10*n +: 10] = working;
        end
    endgenerate

    // LEAD
    reg [9:0] lead_shadow;
    reg [9:0] lead_working;

    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_shadow <= 10'd0;
        end else if (write_q && addr_q == 5'd22) begin
            lead_shadow <= data_q;
        end
    end

    always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_working <= 10'd0;
        end else begin
            lead_working <= lead_shadow;
        end
    end

    assign lead = lead_working;

endmodule
