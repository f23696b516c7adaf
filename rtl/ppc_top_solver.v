// Cramer solve of the phasing rates and the advance of the banded row.
module ppc_top_solver #(
    parameter W = 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            start,

    // COPIED SUMS AND LIMITS
    input  wire [39:0]     sum_ll,
    input  wire [39:0]     sum_lq,
    input  wire [39:0]     sum_qq,
    input  wire [39:0]     sum_ly,
    input  wire [39:0]     sum_qy,
    input  wire [4:0]      sum_overflow,
    input  wire [31:0]     det_threshold,
    input  wire [9:0]      rate_max,
    input  wire [W*10-1:0] row,

    // RESULT
    output wire            busy,
    output reg             accepted,
    output reg             fail_overflow,
    output reg             fail_singular,
    output reg             fail_range,
    output reg  [9:0]      rate_p,
    output reg  [9:0]      rate_q,
    output reg  [W*10-1:0] new_row
);

    localparam [3:0] IDLE      = 4'd0;
    localparam [3:0] CHECK     = 4'd1;
    localparam [3:0] MUL_LOAD  = 4'd2;
    localparam [3:0] MUL_RUN   = 4'd3;
    localparam [3:0] MUL_STORE = 4'd4;
    localparam [3:0] DET_CHECK = 4'd5;
    localparam [3:0] RANGE     = 4'd6;
    localparam [3:0] DIV_LOAD  = 4'd8;
    localparam [3:0] DIV_RUN   = 4'd9;
    localparam [3:0] RATE      = 4'd10;
    localparam [3:0] ROW_LOAD  = 4'd11;
    localparam [3:0] ROW_RUN   = 4'd12;
    localparam [3:0] ROW_STORE = 4'd13;
    localparam [3:0] DONE      = 4'd14;

    localparam integer LAST_ROW_INDEX = W - 1;
    localparam [2:0]   LAST_ROW       = LAST_ROW_INDEX[2:0];

    reg [3:0]  state;
    reg [2:0]  operation;   // which of the six products
    reg [5:0]  step;
    reg [2:0]  row_index;   // k - 1
    reg [80:0] work;        // product, then remainder
    reg [79:0] hold;        // first product, then n_p or n_q
    reg [79:0] det;
    reg [21:0] row_sum;
    reg [21:0] row_term;
    reg [9:0]  row_rate;

    wire second = (operation == 3'd6);   // n_q is being divided

    assign busy = (state != IDLE);

    // OPERANDS OF THE SIX PRODUCTS
    reg [39:0] multiplicand;
    reg [39:0] multiplier;

    always @(*) begin
        case (operation)
            3'd0:    multiplicand = sum_ll;
            3'd2:    multiplicand = sum_ly;
            3'd4:    multiplicand = sum_ll;
            default: multiplicand = sum_lq;
        endcase
        case (operation)
            3'd0:    multiplier = sum_qq;
            3'd1:    multiplier = sum_lq;
            3'd2:    multiplier = sum_qq;
            3'd3:    multiplier = sum_qy;
            3'd4:    multiplier = sum_qy;
            default: multiplier = sum_ly;
        endcase
    end

    // SHIFT-ADD STEP
    // The multiplier's sign bit weighs -2^39, so the last step subtracts.
    wire        last_bit    = (step == 6'd39);
    wire [40:0] extended    = {multiplicand[39], multiplicand};
    wire [40:0] partial     = work[0] ? (last_bit ? ~extended : extended) : 41'd0;
    wire [40:0] partial_sum = work[80:40] + partial + {40'd0, work[0] & last_bit};
    wire [79:0] product     = work[79:0];

    // WIDE SUBTRACTOR
    reg [79:0] wide_a;
    reg [79:0] wide_b;

    always @(*) begin
        case (state)
            MUL_STORE: begin
                wide_a = hold;
                wide_b = product;
            end
            RANGE: begin
                wide_a = hold;
                wide_b = det;
            end
            default: begin
                wide_a = {work[78:0], 1'b0};
                wide_b = det;
            end
        endcase
    end

    wire [80:0] wide_difference = {wide_a[79], wide_a} - {wide_b[79], wide_b};
    wire        wide_negative   = wide_difference[80];

    // GUARDS
    wire signed [40:0] det_high       = {det[79], det[79:40]};
    wire signed [40:0] threshold_wide = {9'd0, det_threshold};
    wire               singular       = (det == 80'd0) | (det_high < threshold_wide);

    // ROW ADVANCE OPERANDS
    // lag'[k] = lag[k] + p * (lag[k-1] - lag[k]) / 1024, rounded, with lag[0] = 1024.
    wire [79:0]     row_padded   = {{(80 - W*10){1'b0}}, row};
    wire [79:0]     previous_row = {row_padded[69:0], 10'd0};
    wire [9:0]      lag          = row_padded[10*row_index +: 10];
    wire [10:0]     lag_previous = (row_index == 3'd0) ? 11'd1024 : {1'b0, previous_row[10*row_index +: 10]};
    wire [11:0]     lag_step     = {1'b0, lag_previous} - {2'b00, lag};

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            accepted      <= 1'b0;
            fail_overflow <= 1'b0;
            fail_singular <= 1'b0;
            fail_range    <= 1'b0;
        end else begin
            accepted      <= 1'b0;
            fail_overflow <= 1'b0;
            fail_singular <= 1'b0;
            fail_range    <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (sum_overflow != 5'd0) begin
                        fail_overflow <= 1'b1;
                        state         <= IDLE;
                    end else begin
                        state <= MUL_LOAD;
                    end
                end
                MUL_LOAD: begin
                    state <= MUL_RUN;
                end
                MUL_RUN: begin
                    if (last_bit) begin
                        state <= MUL_STORE;
                    end
                end
                MUL_STORE: begin
                    if (operation == 3'd1) begin
                        state <= DET_CHECK;
                    end else if ((operation == 3'd3) | (operation == 3'd5)) begin
                        state <= RANGE;
                    end else begin
                        state <= MUL_LOAD;
                    end
                end
                DET_CHECK: begin
                    if (singular) begin
                        fail_singular <= 1'b1;
                        state         <= IDLE;
                    end else begin
                        state <= MUL_LOAD;
                    end
                end
                RANGE: begin
                    if (hold[79] | ~wide_negative) begin
                        fail_range <= 1'b1;
                        state      <= IDLE;
                    end else begin
                        state <= DIV_LOAD;
                    end
                end
                DIV_LOAD: begin
                    state <= DIV_RUN;
                end
                DIV_RUN: begin
                    if (step == 6'd9) begin
                        state <= second ? RATE : MUL_LOAD;
                    end
                end
                RATE: begin
                    if ((rate_p > rate_max) | (rate_q > rate_max)) begin
                        fail_range <= 1'b1;
                        state      <= IDLE;
                    end else begin
                        state <= ROW_LOAD;
                    end
                end
                ROW_LOAD: begin
                    state <= ROW_RUN;
                end
                ROW_RUN: begin
                    if (step == 6'd9) begin
                        state <= ROW_STORE;
                    end
                end
                ROW_STORE: begin
                    state <= (row_index == LAST_ROW) ? DONE : ROW_LOAD;
                end
                DONE: begin
                    accepted <= 1'b1;
                    state    <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // DATAPATH
    // Clocked only while a solve runs. The gate is open in reset, so that the reset also
    // acts on a clock edge.
    wire solve_clk;
    wire det_clk;

    ppc_clock_gate u_solve_gate (
        .clk         (clk),
        .enable      (busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (solve_clk)
    );

    ppc_clock_gate u_det_gate (
        .clk         (clk),
        .enable      ((state == MUL_STORE) & (operation == 3'd1)),
        .test_enable (scan_en),
        .gated_clk   (det_clk)
    );

    always @(posedge det_clk) begin
        det <= wide_difference[79:0];
    end

    // The row is stored one entry at a time through a decode, not through a part-select
    // at row_index. That select becomes a shift by a negative amount once the netlist is
    // read back, and some simulators take its out-of-range bits wrongly.
    wire [9:0] row_value = row_sum[20] ? 10'd1023 : row_sum[19:10];
    integer    entry;

    always @(posedge solve_clk or negedge rst_n) begin
        if (!rst_n) begin
            operation <= 3'd0;
            step      <= 6'd0;
            row_index <= 3'd0;
            rate_p    <= 10'd0;
            rate_q    <= 10'd0;
            new_row   <= {W*10{1'b0}};
        end else begin
            case (state)
                CHECK: begin
                    operation <= 3'd0;
                    row_index <= 3'd0;
                end
                MUL_LOAD: begin
                    step <= 6'd0;
                end
                MUL_RUN: begin
                    step <= step + 6'd1;
                end
                MUL_STORE: begin
                    operation <= operation + 3'd1;
                end
                DIV_LOAD: begin
                    step <= 6'd0;
                end
                DIV_RUN: begin
                    step <= step + 6'd1;
                    if (second) begin
                        rate_q <= {rate_q[8:0], ~wide_negative};
                    end else begin
                        rate_p <= {rate_p[8:0], ~wide_negative};
                    end
                end
                ROW_LOAD: begin
                    step <= 6'd0;
                end
                ROW_RUN: begin
                    step <= step + 6'd1;
                end
                ROW_STORE: begin
                    for (entry = 0; entry < W; entry = entry + 1) begin
                        if (row_index == entry[2:0]) begin
                            new_row[10*entry +: 10] <= row_value;
                        end
                    end
                    row_index <= row_index + 3'd1;
                end
                default: begin
                end
            endcase
        end
    end

    // WORKING REGISTERS
    always @(posedge solve_clk) begin
        case (state)
            MUL_LOAD: begin
                work <= {41'd0, multiplier};
            end
            MUL_RUN: begin
                work <= {partial_sum[40], partial_sum, work[39:1]};
            end
            MUL_STORE: begin
                hold <= operation[0] ? wide_difference[79:0] : product;
            end
            DIV_LOAD: begin
                work <= {1'b0, hold};
            end
            DIV_RUN: begin
                work[79:0] <= wide_negative ? wide_a : wide_difference[79:0];
            end
            ROW_LOAD: begin
                row_sum  <= {2'b00, lag, 10'd512};
                row_term <= {{10{lag_step[11]}}, lag_step};
                row_rate <= rate_p;
            end
            ROW_RUN: begin
                if (row_rate[0]) begin
                    row_sum <= row_sum + row_term;
                end
                row_term <= {row_term[20:0], 1'b0};
                row_rate <= {1'b0, row_rate[9:1]};
            end
            default: begin
            end
        endcase
    end

endmodule
