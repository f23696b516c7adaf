// Phasing correction: lag terms from the stored calls, lead term from this cycle's intensities.
module ppc_part_phasing #(
    parameter W = 4
) (
    input  wire            clk,
    input  wire            scan_en,
    input  wire [10*W-1:0] lag,        // lag[k] at 10*(k-1), u10
    input  wire [9:0]      lead,
    input  wire [10*W-1:0] calls,      // {a[k], b[k]} at 10*(k-1)
    input  wire            blank_now,  // blank slot, the cycle before the lead passes
    input  wire            blank_next, // the same slot one cycle later
    input  wire [63:0]     s_now,
    input  wire [63:0]     s_prev,

    // STEPS
    input  wire            lag_next,   // calls 1 to H in the next cycle
    input  wire            lead_next,  // lead bits [4:0] in the next cycle, bits [9:5] after
    output reg  [63:0]     x           // s16 per channel
);

    localparam H = (W + 1) / 2;

    // PASS SELECTS
    // Registered next to the multipliers they steer.
    reg       lag_first;
    reg       lead_low;
    reg [4:0] lead_part;

    always @(posedge clk) begin
        lag_first <= lag_next;
        lead_low  <= lead_next;
        if (lead_next) begin
            lead_part <= blank_now ? 5'd0 : lead[4:0];
        end else begin
            lead_part <= blank_next ? 5'd0 : lead[9:5];
        end
    end

    // LAG PRODUCTS
    // H multipliers take calls 1 to H, then the rest in the next cycle.
    wire [18*H-1:0] lag_product_next;
    reg  [18*H-1:0] lag_first_product;
    reg  [18*(W-H)-1:0] lag_second_product;

    genvar k;
    generate
        for (k = 0; k < H; k = k + 1) begin : g_lag
            wire [9:0] coef;
            wire [7:0] intensity;

            if (k + H < W) begin : g_pair
                assign coef      = lag_first ? lag[10*k +: 10] : lag[10*(k+H) +: 10];
                assign intensity = lag_first ? calls[10*k+2 +: 8] : calls[10*(k+H)+2 +: 8];
            end else begin : g_alone
                assign coef      = lag[10*k +: 10];
                assign intensity = calls[10*k+2 +: 8];
            end

            assign lag_product_next[18*k +: 18] = coef * intensity;
        end
    endgenerate

    wire first_clk;

    ppc_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (lag_first),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        lag_first_product <= lag_product_next;
    end

    always @(posedge clk) begin
        lag_second_product <= lag_product_next[18*(W-H)-1:0];
    end

    wire [18*W-1:0] lag_product = {lag_second_product, lag_first_product};

    // CHANNEL HITS
    // The base of every stored call is decoded in the first lag pass and held here, so
    // the sums two cycles later start from local flops and not from the record flops
    // at the SRAM edge.
    reg [4*W-1:0] hit;

    genvar c;
    generate
        for (k = 0; k < W; k = k + 1) begin : g_hit
            for (c = 0; c < 4; c = c + 1) begin : g_channel
                localparam [1:0] CHANNEL = c;

                always @(posedge first_clk) begin
                    hit[4*k+c] <= (calls[10*k +: 2] == CHANNEL);
                end
            end
        end
    endgenerate

    // LAG SUMS PER CHANNEL
    // The rounding constant starts the sum.
    wire [59:0] lag_corr_next;
    wire [23:0] lag_drop;
    reg  [59:0] lag_corr;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_gather
            reg [20:0] total;
            integer    j;

            always @* begin
                total = 21'd32;
                for (j = 0; j < W; j = j + 1) begin
                    if (hit[4*j+c]) begin
                        total = total + {3'b000, lag_product[18*j +: 18]};
                    end
                end
            end

            assign lag_corr_next[15*c +: 15] = total[20:6];
            assign lag_drop[6*c +: 6]         = total[5:0];
        end
    endgenerate

    always @(posedge clk) begin
        lag_corr <= lag_corr_next;
    end

    // LEAD TERM
    // lead = 32*high + low, so (s*lead + 512) >>> 10 is taken in two passes through one
    // multiplier: first t = (s*low + 512) >>> 5, then (s*high + t) >>> 5. The five bits
    // dropped by the first shift cannot carry into the result.
    wire signed [5:0]  lead_factor = {1'b0, lead_part};
    wire        [63:0] lead_result;
    wire        [23:0] lead_drop;
    reg         [63:0] lead_acc;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_lead
            wire signed [15:0] value  = s_now[16*c +: 16];
            wire signed [21:0] full   = lead_factor * value;
            wire        [21:0] addend = lead_low ? 22'd512 : {{6{lead_acc[16*c+15]}}, lead_acc[16*c +: 16]};
            wire        [21:0] sum    = full + addend;

            assign lead_result[16*c +: 16] = sum[20:5];
            assign lead_drop[6*c +: 6]   = {sum[21], sum[4:0]};
        end
    endgenerate

    always @(posedge clk) begin
        lead_acc <= lead_result;
    end

    // CORRECTED INTENSITIES
    wire [63:0] x_next;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_x
            wire [17:0] prev  = {{2{s_prev[16*c+15]}}, s_prev[16*c +: 16]};
            wire [17:0] lagc  = {3'b000, lag_corr[15*c +: 15]};
            wire [17:0] leadc = {{2{lead_acc[16*c+15]}}, lead_acc[16*c +: 16]};
            wire [17:0] diff  = prev - lagc - leadc;
            wire        high  = ~diff[17] & (diff[16:15] != 2'b00);
            wire        low   = diff[17] & (diff[16:15] != 2'b11);

            assign x_next[16*c +: 16] = high ? 16'h7FFF : (low ? 16'h8000 : diff[15:0]);
        end
    endgenerate

    always @(posedge clk) begin
        x <= x_next;
    end

    wire unused_bits = ^{lag_drop, lead_drop};

endmodule
