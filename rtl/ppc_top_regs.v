// Configuration, command and status registers of the core domain.
module ppc_top_regs #(
    parameter W = 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    // ACCESS FROM THE BRIDGE
    input  wire            access,
    input  wire            write,
    input  wire [7:0]      address,
    input  wire [31:0]     write_data,
    output reg  [31:0]     read_data,

    // COMMANDS
    output wire            command_apply,
    output wire            command_flush,
    output wire            command_close,

    // CONFIGURATION
    output reg             intake_enable,
    output reg             est_enable,
    output reg  [6:0]      cycle_batches,
    output reg  [31:0]     det_threshold,
    output reg  [9:0]      rate_max,

    // EVENTS
    input  wire            dropped,
    input  wire            skipped,
    input  wire            fail_overflow,
    input  wire            fail_singular,
    input  wire            fail_range,
    input  wire            cancelled,
    input  wire            cycle_start,
    input  wire            solve_accepted,
    input  wire [9:0]      solve_p,
    input  wire [9:0]      solve_q,

    // LIVE STATUS
    input  wire            apply_busy,
    input  wire            solve_busy,
    input  wire            closing,
    input  wire            drained,
    input  wire            intake_closed,

    // MASTERS
    input  wire [159:0]    xtalk,
    input  wire [W*10-1:0] row,
    input  wire [9:0]      lead
);

    localparam integer ID_VALUE   = 32'h50500000 + W;
    localparam integer ROW_VALUE  = W;
    localparam [31:0]  ID         = ID_VALUE[31:0];
    localparam [3:0]   ROW_COUNT  = ROW_VALUE[3:0];

    wire register_write = access & write;
    wire command_write  = register_write & (address == 8'h02);
    wire clear_status   = command_write & write_data[3];

    assign command_apply = command_write & write_data[0];
    assign command_flush = command_write & write_data[1];
    assign command_close = command_write & write_data[2];

    // CONFIGURATION
    // One clock gate for the four registers. It is open in reset, so that the reset also
    // acts on a clock edge where the synchronized reset shows no falling edge, as in a
    // simulation that starts in reset.
    wire config_write = register_write & ((address == 8'h01) | (address == 8'h03) | (address == 8'h04) | (address == 8'h05));
    wire config_clk;

    ppc_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_enable <= 1'b1;
            est_enable    <= 1'b0;
            cycle_batches <= 7'd2;
            det_threshold <= 32'd1;
            rate_max      <= 10'd102;
        end else begin
            if (address == 8'h01) begin
                intake_enable <= write_data[0];
                est_enable    <= write_data[1];
            end
            if (address == 8'h03) begin
                cycle_batches <= write_data[6:0];
            end
            if (address == 8'h04) begin
                det_threshold <= write_data;
            end
            if (address == 8'h05) begin
                rate_max <= write_data[9:0];
            end
        end
    end

    // STATUS AND COUNTERS
    // An event in the cycle of a clear is kept.
    reg [5:0]  sticky;
    reg [15:0] drop_count;
    reg [15:0] skip_count;
    reg [15:0] cycles_started;
    reg [15:0] solves_accepted;
    reg [9:0]  result_p;
    reg [9:0]  result_q;

    wire [5:0] events = {cancelled, fail_range, fail_singular, fail_overflow, skipped, dropped};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky          <= 6'd0;
            drop_count      <= 16'd0;
            skip_count      <= 16'd0;
            cycles_started  <= 16'd0;
            solves_accepted <= 16'd0;
            result_p        <= 10'd0;
            result_q        <= 10'd0;
        end else begin
            sticky <= (clear_status ? 6'd0 : sticky) | events;
            if (clear_status) begin
                drop_count <= {15'd0, dropped};
            end else if (dropped & (drop_count != 16'hFFFF)) begin
                drop_count <= drop_count + 16'd1;
            end
            if (clear_status) begin
                skip_count <= {15'd0, skipped};
            end else if (skipped & (skip_count != 16'hFFFF)) begin
                skip_count <= skip_count + 16'd1;
            end
            if (cycle_start) begin
                cycles_started <= cycles_started + 16'd1;
            end
            if (solve_accepted) begin
                solves_accepted <= solves_accepted + 16'd1;
                result_p        <= solve_p;
                result_q        <= solve_q;
            end
        end
    end

    wire [79:0] row_padded = {{(80 - W*10){1'b0}}, row};
    wire [31:0] status = {19'd0, intake_closed, drained, closing, solve_busy, apply_busy, 2'b00, sticky};

    // READ MUX
    always @(*) begin
        read_data = 32'd0;
        case (address)
            8'h00: read_data = ID;
            8'h01: read_data = {30'd0, est_enable, intake_enable};
            8'h03: read_data = {25'd0, cycle_batches};
            8'h04: read_data = det_threshold;
            8'h05: read_data = {22'd0, rate_max};
            8'h06: read_data = status;
            8'h07: read_data = {16'd0, drop_count};
            8'h08: read_data = {16'd0, skip_count};
            8'h09: read_data = {solves_accepted, cycles_started};
            8'h0A: read_data = {6'd0, result_q, 6'd0, result_p};
            8'h26: read_data = {22'd0, lead};
            default: begin
                if (address[7:4] == 4'h1) begin
                    read_data = {22'd0, xtalk[10*address[3:0] +: 10]};
                end else if ((address[7:4] == 4'h2) & (address[3:0] < ROW_COUNT)) begin
                    read_data = {22'd0, row_padded[10*address[2:0] +: 10]};
                end
            end
        endcase
    end

endmodule
