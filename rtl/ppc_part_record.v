// Per-slot fields along the pipeline, the written-back record and the result registers.
module ppc_part_record #(
    parameter W = 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire [10:0]     stage,          // stage[n]: the slot is n cycles after its read

    // SLOT AND RECORD IN
    input  wire [18:0]     slot_fields,    // in_data[66:48] of the head entry
    input  wire [47:0]     raw_now,        // operand register, holding raw_now after the read
    input  wire [10*W-1:0] read_calls,
    input  wire            read_missing,
    input  wire            read_valid,

    // DATAPATH RESULTS
    input  wire [63:0]     s_now,
    input  wire [63:0]     x,
    input  wire [1:0]      base,
    input  wire [7:0]      intensity,
    input  wire [5:0]      quality,

    // FIELDS FOR OTHER UNITS
    output wire            bank_a,         // one to three cycles after the read
    output wire            blank_a,
    output wire            commit_a,
    output wire [10*W-1:0] calls_a,        // three to six cycles after
    output wire            bank_b,         // four to seven cycles after
    output wire            blank_b,
    output wire            bank_c,         // eight and nine cycles after
    output wire [7:0]      addr_c,
    output wire            missing_b,

    // WRITE-BACK
    output wire [127:0]    wb_record,

    // RESULTS
    output reg             call_valid,
    output reg  [32:0]     call_data,
    output reg             est_valid,
    output reg  [36:0]     est_data
);

    localparam CALLS = 10 * W;

    // STAGE CLOCKS
    // Every group below takes a new slot at most once in four cycles, so it is clocked
    // through a gate instead of holding its value through a multiplexer.
    wire slot_a_clk;
    wire raw_a_clk;
    wire record_a_clk;
    wire slot_b_clk;
    wire raw_b_clk;
    wire record_b_clk;
    wire slot_c_clk;
    wire result_clk;

    ppc_clock_gate u_slot_a_gate (
        .clk         (clk),
        .enable      (stage[0]),
        .test_enable (scan_en),
        .gated_clk   (slot_a_clk)
    );

    ppc_clock_gate u_raw_a_gate (
        .clk         (clk),
        .enable      (stage[1]),
        .test_enable (scan_en),
        .gated_clk   (raw_a_clk)
    );

    ppc_clock_gate u_record_a_gate (
        .clk         (clk),
        .enable      (stage[2]),
        .test_enable (scan_en),
        .gated_clk   (record_a_clk)
    );

    ppc_clock_gate u_slot_b_gate (
        .clk         (clk),
        .enable      (stage[3]),
        .test_enable (scan_en),
        .gated_clk   (slot_b_clk)
    );

    ppc_clock_gate u_raw_b_gate (
        .clk         (clk),
        .enable      (stage[5]),
        .test_enable (scan_en),
        .gated_clk   (raw_b_clk)
    );

    ppc_clock_gate u_record_b_gate (
        .clk         (clk),
        .enable      (stage[6]),
        .test_enable (scan_en),
        .gated_clk   (record_b_clk)
    );

    ppc_clock_gate u_slot_c_gate (
        .clk         (clk),
        .enable      (stage[7]),
        .test_enable (scan_en),
        .gated_clk   (slot_c_clk)
    );

    ppc_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (stage[10]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // SLOT FIELDS
    // {commit, blank, parity, index[15:0]}
    reg [18:0] slot_a;
    reg [17:0] slot_b;
    reg [17:0] slot_c;

    always @(posedge slot_a_clk) begin
        slot_a <= slot_fields;
    end

    always @(posedge slot_b_clk) begin
        slot_b <= slot_a[17:0];
    end

    always @(posedge slot_c_clk) begin
        slot_c <= slot_b;
    end

    assign bank_a   = slot_a[10];
    assign blank_a  = slot_a[17];
    assign commit_a = slot_a[18];
    assign bank_b   = slot_b[10];
    assign blank_b  = slot_b[17];
    assign bank_c   = slot_c[10];
    assign addr_c   = slot_c[9:2];

    // RAW INTENSITIES
    reg [47:0] raw_a;
    reg [47:0] raw_b;

    always @(posedge raw_a_clk) begin
        raw_a <= raw_now;
    end

    always @(posedge raw_b_clk) begin
        raw_b <= raw_a;
    end

    // RECORD FIELDS
    // {missing, valid, calls}
    reg [CALLS+1:0] record_a;
    reg [CALLS+1:0] record_b;

    always @(posedge record_a_clk) begin
        record_a <= {read_missing, read_valid, read_calls};
    end

    always @(posedge record_b_clk) begin
        record_b <= record_a;
    end

    assign calls_a   = record_a[CALLS-1:0];
    assign missing_b = record_b[CALLS+1];

    wire       valid_b  = record_b[CALLS];
    wire [1:0] newest_b = record_b[1:0];

    // ESTIMATOR TERMS
    // x_lead is taken while s_now is still held, y once x is out.
    wire [1:0]  newest_a = record_a[1:0];
    wire [15:0] s_pick   = s_now[16*newest_a +: 16];
    wire [15:0] x_pick   = x[16*newest_b +: 16];
    wire [11:0] x_lead   = (s_pick[15] == s_pick[14]) ? s_pick[14:3] : (s_pick[15] ? 12'h800 : 12'h7FF);
    wire [11:0] y_term   = (x_pick[15] == x_pick[14]) ? x_pick[14:3] : (x_pick[15] ? 12'h800 : 12'h7FF);
    wire [11:0] x_lag    = {1'b0, record_b[9:2], 3'b000};

    reg [11:0] lead_term;
    reg [11:0] y_hold;

    always @(posedge record_b_clk) begin
        lead_term <= x_lead;
    end

    always @(posedge slot_c_clk) begin
        y_hold <= y_term;
    end

    // WRITE-BACK RECORD
    wire [CALLS-1:0] calls_new;

    generate
        if (W > 1) begin : g_shift
            assign calls_new = valid_b ? {record_b[CALLS-11:0], intensity, base} : record_b[CALLS-1:0];
        end else begin : g_single
            assign calls_new = valid_b ? {intensity, base} : record_b[CALLS-1:0];
        end
    endgenerate

    assign wb_record = {1'b1, slot_c[17], {(78-CALLS){1'b0}}, calls_new, raw_b};

    // RESULT REGISTERS
    wire sample = ~slot_c[17] & valid_b & ~missing_b & (newest_b != base);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            call_valid <= 1'b0;
            est_valid  <= 1'b0;
        end else begin
            call_valid <= stage[10];
            est_valid  <= stage[10] & sample;
        end
    end

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            call_data <= 33'd0;
            est_data  <= 37'd0;
        end else begin
            call_data <= {valid_b, slot_c[15:0], base, quality, intensity};
            est_data  <= {slot_c[16], y_hold, lead_term, x_lag};
        end
    end

    wire unused_bits = ^{stage[9:8], stage[4], s_pick[2:0], x_pick[2:0]};

endmodule
