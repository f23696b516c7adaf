// Base call: brightest channel, intensity and a 6-bit quality from a radix-4 divider.
module ppc_part_basecall (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [63:0] x,              // s16 per channel

    // STEPS
    input  wire        rank,
    input  wire        start,
    input  wire        step,           // first radix-4 step; the second follows

    // RESULT
    input  wire        missing,
    output reg  [1:0]  base,
    output reg  [7:0]  intensity,
    output wire [5:0]  quality
);

    // PAIRWISE COMPARES
    wire signed [15:0] x0 = x[15:0];
    wire signed [15:0] x1 = x[31:16];
    wire signed [15:0] x2 = x[47:32];
    wire signed [15:0] x3 = x[63:48];

    wire ge01 = (x0 >= x1);
    wire ge02 = (x0 >= x2);
    wire ge03 = (x0 >= x3);
    wire ge12 = (x1 >= x2);
    wire ge13 = (x1 >= x3);
    wire ge23 = (x2 >= x3);

    // BRIGHTEST, LOWEST CHANNEL ON A TIE
    reg [1:0] first;
    reg [1:0] second;

    always @* begin
        if (ge01 && ge02 && ge03) begin
            first = 2'd0;
        end else if (!ge01 && ge12 && ge13) begin
            first = 2'd1;
        end else if (!ge02 && !ge12 && ge23) begin
            first = 2'd2;
        end else begin
            first = 2'd3;
        end

        case (first)
            2'd0:    second = ge12 ? (ge13 ? 2'd1 : 2'd3) : (ge23 ? 2'd2 : 2'd3);
            2'd1:    second = ge02 ? (ge03 ? 2'd0 : 2'd3) : (ge23 ? 2'd2 : 2'd3);
            2'd2:    second = ge01 ? (ge03 ? 2'd0 : 2'd3) : (ge13 ? 2'd1 : 2'd3);
            default: second = ge01 ? (ge02 ? 2'd0 : 2'd2) : (ge12 ? 2'd1 : 2'd2);
        endcase
    end

    reg [15:0] top_value;
    reg [15:0] next_value;

    always @(posedge clk) begin
        if (rank) begin
            base <= first;
        end
        top_value  <= x[16*first +: 16];
        next_value <= x[16*second +: 16];
    end

    // INTEGER PART
    // With d = x1 - x2, the quotient 16*d/x2 has the integer digit floor(d/x2) in
    // bits [5:4]. The four trial differences x1 - k*x2 (k = 2..5) give that digit,
    // its remainder and the saturation at 64 in one cycle.
    wire [18:0] top_wide  = {{3{top_value[15]}}, top_value};
    wire [18:0] next_wide = {{3{next_value[15]}}, next_value};
    wire [18:0] next_x2   = {next_wide[17:0], 1'b0};
    wire [18:0] next_x4   = {next_wide[16:0], 2'b00};

    wire [18:0] trial1 = top_wide - next_wide;
    wire [18:0] trial2 = top_wide - next_x2;
    wire [18:0] trial3 = top_wide - next_x2 - next_wide;
    wire [18:0] trial4 = top_wide - next_x4;
    wire [18:0] trial5 = top_wide - next_x4 - next_wide;

    wire [1:0]  digit_int = {~trial3[18], trial3[18] & ~trial2[18]} | {~trial4[18], ~trial4[18]};
    wire [14:0] rem_int   = ~trial4[18] ? trial4[14:0] :
                            ~trial3[18] ? trial3[14:0] :
                            ~trial2[18] ? trial2[14:0] : trial1[14:0];

    wire top_nonpos  = top_value[15] | (top_value == 16'd0);
    wire next_nonpos = next_value[15] | (next_value == 16'd0);

    // DIVIDER STATE
    reg [14:0] remainder;
    reg [14:0] divisor;
    reg [16:0] divisor3;
    reg [1:0]  digit_high;
    reg [1:0]  digit_mid;
    reg        force_zero;
    reg        force_full;

    // RADIX-4 STEP
    wire [16:0] shifted = {remainder, 2'b00};
    wire [17:0] trial_a = {1'b0, shifted} - {3'b000, divisor};
    wire [17:0] trial_b = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    wire [17:0] trial_c = {1'b0, shifted} - {1'b0, divisor3};

    wire [1:0]  digit = ~trial_c[17] ? 2'd3 : (~trial_b[17] ? 2'd2 : (~trial_a[17] ? 2'd1 : 2'd0));
    wire [14:0] rem_next = ~trial_c[17] ? trial_c[14:0] :
                           ~trial_b[17] ? trial_b[14:0] :
                           ~trial_a[17] ? trial_a[14:0] : shifted[14:0];

    always @(posedge clk) begin
        remainder <= start ? rem_int : rem_next;
    end

    wire start_clk;

    ppc_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk) begin
        divisor    <= next_value[14:0];
        divisor3   <= {2'b00, next_value[14:0]} + {1'b0, next_value[14:0], 1'b0};
        digit_high <= digit_int;
        force_zero <= top_nonpos;
        force_full <= next_nonpos | ~trial5[18];
        intensity  <= top_nonpos ? 8'd0 : ((top_value[14:12] != 3'd0) ? 8'd255 : top_value[11:4]);
    end

    always @(posedge clk) begin
        if (step) begin
            digit_mid <= digit;
        end
    end

    // QUALITY
    // The second step's digit goes straight to the result register.
    assign quality = (missing || force_zero) ? 6'd0 : (force_full ? 6'd63 : {digit_high, digit_mid, digit});

    wire unused_bits = ^{trial1[18:15], trial2[17:15], trial3[17:15], trial4[17:15], trial5[17:0],
                         trial_a[16:15], trial_b[16:15], trial_c[16:15]};

endmodule
