// Estimator sums: five products accumulated per chemistry cycle and copied at its end.
module ppc_top_estimator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // SAMPLES FROM THE RECEIVE REGISTERS
    input  wire [3:0]   receive_valid,
    input  wire [147:0] receive_data,
    output wire [3:0]   taken,

    // CYCLE BOUNDARY
    input  wire         cycle_start,
    input  wire         cycle_parity,

    // COPIED SUMS
    output reg          copy_valid,
    output reg  [39:0]  copy_ll,
    output reg  [39:0]  copy_lq,
    output reg  [39:0]  copy_qq,
    output reg  [39:0]  copy_ly,
    output reg  [39:0]  copy_qy,
    output reg  [4:0]   copy_overflow
);

    // SAMPLE MERGE
    // Samples that arrive together are taken one a cycle, those of the cycle being summed
    // first, so that a chemistry-cycle boundary keeps its order.
    reg        tracked_parity;
    reg        sample_valid;
    reg [24:0] sample_high;     // parity, y and x_lead
    reg [7:0]  sample_lag;      // a[1] of x_lag

    wire [3:0] parity = {receive_data[147], receive_data[110], receive_data[73], receive_data[36]};
    wire [3:0] older  = receive_valid & ~(parity ^ {4{tracked_parity}});
    wire [3:0] offer  = (older != 4'd0) ? older : receive_valid;

    assign taken[0] = offer[0];
    assign taken[1] = offer[1] & ~offer[0];
    assign taken[2] = offer[2] & ~offer[1] & ~offer[0];
    assign taken[3] = offer[3] & ~offer[2] & ~offer[1] & ~offer[0];

    wire [36:0] merged = ({37{taken[0]}} & receive_data[36:0])
                       | ({37{taken[1]}} & receive_data[73:37])
                       | ({37{taken[2]}} & receive_data[110:74])
                       | ({37{taken[3]}} & receive_data[147:111]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= |receive_valid;
        end
    end

    // x_lag is a[1] << 3 with a[1] an unsigned 8-bit intensity, so only those eight bits
    // are held and the products keep no logic for the constant bits.
    always @(posedge clk) begin
        sample_high <= merged[36:12];
        sample_lag  <= merged[10:3];
    end

    wire [36:0] sample = {sample_high, 1'b0, sample_lag, 3'd0};
    wire [11:0] x_lag  = sample[11:0];
    wire [11:0] x_lead = sample[23:12];
    wire [11:0] y      = sample[35:24];

    // FORMAT CHECK
    // Simulation only: a partition's x_lag with a set bit outside a[1] would be lost here.
`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && (|receive_valid) && (merged[11] || merged[2:0] != 3'd0)) begin
            $error("%m: x_lag %h is not an 8-bit intensity shifted by three", merged[11:0]);
        end
    end
`endif

    // PRODUCTS
    wire [23:0] product_ll;
    wire [23:0] product_lq;
    wire [23:0] product_qq;
    wire [23:0] product_ly;
    wire [23:0] product_qy;

    ppc_top_product u_ll (.clk(clk), .valid(sample_valid), .left(x_lag),  .right(x_lag),  .product(product_ll));
    ppc_top_product u_lq (.clk(clk), .valid(sample_valid), .left(x_lag),  .right(x_lead), .product(product_lq));
    ppc_top_product u_qq (.clk(clk), .valid(sample_valid), .left(x_lead), .right(x_lead), .product(product_qq));
    ppc_top_product u_ly (.clk(clk), .valid(sample_valid), .left(x_lag),  .right(y),      .product(product_ly));
    ppc_top_product u_qy (.clk(clk), .valid(sample_valid), .left(x_lead), .right(y),      .product(product_qy));

    // CYCLE BOUNDARY TIMER
    // Without a sample of the new cycle the sums are copied 32 cycles after its first slot.
    reg [5:0] timer;
    reg       timer_parity;
    reg       clear;

    wire timer_hit  = (timer == 6'd1);
    wire new_sample = sample_valid & (sample[36] != tracked_parity);
    wire late_clear = timer_hit & (timer_parity != tracked_parity);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer          <= 6'd0;
            timer_parity   <= 1'b0;
            tracked_parity <= 1'b0;
            clear          <= 1'b0;
        end else begin
            if (cycle_start) begin
                timer        <= 6'd32;
                timer_parity <= cycle_parity;
            end else if (timer != 6'd0) begin
                timer <= timer - 6'd1;
            end
            clear <= new_sample | late_clear;
            if (new_sample) begin
                tracked_parity <= sample[36];
            end else if (late_clear) begin
                tracked_parity <= timer_parity;
            end
        end
    end

    // ACCUMULATORS
    wire [39:0] total_ll;
    wire [39:0] total_lq;
    wire [39:0] total_qq;
    wire [39:0] total_ly;
    wire [39:0] total_qy;
    wire [4:0]  overflow;

    ppc_top_accumulator u_sum_ll (.clk(clk), .rst_n(rst_n), .clear(clear), .addend(product_ll), .total(total_ll), .overflow(overflow[0]));
    ppc_top_accumulator u_sum_lq (.clk(clk), .rst_n(rst_n), .clear(clear), .addend(product_lq), .total(total_lq), .overflow(overflow[1]));
    ppc_top_accumulator u_sum_qq (.clk(clk), .rst_n(rst_n), .clear(clear), .addend(product_qq), .total(total_qq), .overflow(overflow[2]));
    ppc_top_accumulator u_sum_ly (.clk(clk), .rst_n(rst_n), .clear(clear), .addend(product_ly), .total(total_ly), .overflow(overflow[3]));
    ppc_top_accumulator u_sum_qy (.clk(clk), .rst_n(rst_n), .clear(clear), .addend(product_qy), .total(total_qy), .overflow(overflow[4]));

    // COPY
    // The gate is open in reset, so that the reset also acts on a clock edge.
    wire copy_clk;

    ppc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_ll       <= 40'd0;
            copy_lq       <= 40'd0;
            copy_qq       <= 40'd0;
            copy_ly       <= 40'd0;
            copy_qy       <= 40'd0;
            copy_overflow <= 5'd0;
        end else begin
            copy_ll       <= total_ll;
            copy_lq       <= total_lq;
            copy_qq       <= total_qq;
            copy_ly       <= total_ly;
            copy_qy       <= total_qy;
            copy_overflow <= overflow;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
        end else begin
            copy_valid <= clear;
        end
    end

endmodule
