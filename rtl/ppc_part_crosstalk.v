// Crosstalk correction: eight multipliers take two matrix rows a cycle, for both vectors.
module ppc_part_crosstalk (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [159:0] matrix,        // M[r][c] at 10*(4r+c)

    // OPERANDS
    input  wire         load_now,
    input  wire [47:0]  raw_now,
    input  wire         load_prev,
    input  wire [47:0]  raw_prev,
    output reg  [47:0]  operand,

    // PASSES
    // Rows 0-1 of the current vector, rows 2-3, then the same for the previous vector.
    input  wire         high_rows_next,    // multiply rows 2 and 3 in the next cycle
    input  wire         sum_now_low,
    input  wire         sum_now_high,
    input  wire         sum_prev_low,
    output wire [63:0]  s_now,         // s16 per channel
    output wire [63:0]  s_prev
);

    // CLOCK GATES
    wire operand_clk;
    wire now_low_clk;
    wire now_high_clk;
    wire prev_low_clk;

    ppc_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (load_now | load_prev),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    ppc_clock_gate u_now_low_gate (
        .clk         (clk),
        .enable      (sum_now_low),
        .test_enable (scan_en),
        .gated_clk   (now_low_clk)
    );

    ppc_clock_gate u_now_high_gate (
        .clk         (clk),
        .enable      (sum_now_high),
        .test_enable (scan_en),
        .gated_clk   (now_high_clk)
    );

    ppc_clock_gate u_prev_low_gate (
        .clk         (clk),
        .enable      (sum_prev_low),
        .test_enable (scan_en),
        .gated_clk   (prev_low_clk)
    );

    // OPERAND REGISTER
    always @(posedge operand_clk) begin
        operand <= load_now ? raw_now : raw_prev;
    end

    // PRODUCTS
    // The row select is registered here because it fans out to all 80 coefficient bits.
    reg high_rows;

    always @(posedge clk) begin
        high_rows <= high_rows_next;
    end

    wire [175:0] product_next;
    wire [7:0]   product_top;
    reg  [175:0] product;

    genvar r;
    genvar c;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_row
            for (c = 0; c < 4; c = c + 1) begin : g_col
                wire signed [9:0]  coef  = high_rows ? matrix[10*(4*r+8+c) +: 10] : matrix[10*(4*r+c) +: 10];
                wire signed [12:0] value = {1'b0, operand[12*c +: 12]};
                wire signed [22:0] full  = coef * value;

                // An s10 times u12 product fits 22 bits.
                assign product_next[22*(4*r+c) +: 22] = full[21:0];
                assign product_top[4*r+c]             = full[22];
            end
        end
    endgenerate

    always @(posedge clk) begin
        product <= product_next;
    end

    // ROW SUMS
    wire [31:0] row_next;
    wire [15:0] row_low;

    generate
        for (r = 0; r < 2; r = r + 1) begin : g_sum
            wire [23:0] p0  = {{2{product[22*(4*r+0)+21]}}, product[22*(4*r+0) +: 22]};
            wire [23:0] p1  = {{2{product[22*(4*r+1)+21]}}, product[22*(4*r+1) +: 22]};
            wire [23:0] p2  = {{2{product[22*(4*r+2)+21]}}, product[22*(4*r+2) +: 22]};
            wire [23:0] p3  = {{2{product[22*(4*r+3)+21]}}, product[22*(4*r+3) +: 22]};
            wire [23:0] sum = p0 + p1 + p2 + p3 + 24'd128;

            assign row_next[16*r +: 16] = sum[23:8];
            assign row_low[8*r +: 8]    = sum[7:0];
        end
    endgenerate

    // RESULTS
    // Rows 2-3 of the previous vector are used in the next cycle only, so they load every cycle.
    reg [31:0] now_low;
    reg [31:0] now_high;
    reg [31:0] prev_low;
    reg [31:0] prev_high;

    always @(posedge now_low_clk) begin
        now_low <= row_next;
    end

    always @(posedge now_high_clk) begin
        now_high <= row_next;
    end

    always @(posedge prev_low_clk) begin
        prev_low <= row_next;
    end

    always @(posedge clk) begin
        prev_high <= row_next;
    end

    assign s_now  = {now_high, now_low};
    assign s_prev = {prev_high, prev_low};

    wire unused_bits = ^{product_top, row_low};

endmodule
