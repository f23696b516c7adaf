// One 40-bit estimator sum with its overflow flag.
module ppc_top_accumulator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [23:0] addend,
    output reg  [39:0] total,
    output wire        overflow
);

    wire [39:0] addend_wide = {{16{addend[23]}}, addend};

    // ACCUMULATE LOOP
    // Only the adder and the clear mux sit in this loop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 40'd0;
        end else begin
            total <= clear ? addend_wide : total + addend_wide;
        end
    end

    // OVERFLOW AFTER THE LOOP
    reg total_sign;
    reg addend_sign;
    reg checked;
    reg overflow_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_sign  <= 1'b0;
            addend_sign <= 1'b0;
            checked     <= 1'b0;
        end else begin
            total_sign  <= total[39];
            addend_sign <= addend[23];
            checked     <= ~clear;
        end
    end

    wire overflow_now = checked & (total_sign == addend_sign) & (total[39] != addend_sign);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_seen <= 1'b0;
        end else begin
            overflow_seen <= ~clear & (overflow_seen | overflow_now);
        end
    end

    assign overflow = overflow_seen | overflow_now;

endmodule
