// Intensity intake: index check, slot issue and chemistry-cycle counting.
module ppc_top_intake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // INTENSITY PORT
    input  wire        in_valid,
    input  wire [63:0] in_data,
    output reg         in_ready,

    // CONTROL
    input  wire        intake_enable,
    input  wire [6:0]  cycle_batches,
    input  wire        command_close,
    input  wire        command_flush,

    // ISSUE CONDITIONS
    input  wire [15:0] written_count,  // records surely in their bank
    input  wire [3:0]  part_ready,
    input  wire [3:0]  call_credit,
    input  wire        coef_pending,

    // SLOTS
    output wire        slot_valid,
    output wire [1:0]  slot_part,
    output wire [66:0] slot_data,

    // EVENTS
    output wire        commit_take,
    output wire        commit_slot,
    output wire        commit_active,
    output wire        cycle_start,
    output wire        cycle_parity,
    output wire        bank_command,
    output wire        bank_id,
    output wire        dropped,
    output wire        skipped,
    output reg         flushed,
    output reg         closing,
    output reg         intake_closed
);

    reg        port_valid;
    reg [63:0] port_data;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg [15:0] expected;
    reg        started;      // a slot was issued since reset
    reg [6:0]  batches_left;
    reg        parity;
    reg [1:0]  commit_left;
    reg        close_wait;
    reg        flush_wait;
    reg [16:0] closing_left;

    // BATCHES PER CYCLE
    wire [6:0] batches = (cycle_batches < 7'd2)  ? 7'd2  :
                         (cycle_batches > 7'd64) ? 7'd64 :
                         cycle_batches;

    // INDEX CHECK
    wire [15:0] difference = port_data[63:48] - expected;
    wire        behind     = difference[15];
    wire        level      = (difference == 16'd0);

    // RECORD AND LINK CHECK
    wire [15:0] record_lead = written_count - expected;
    wire        record_ok   = ~record_lead[15] & (record_lead != 16'd0);
    wire        slot_ok     = record_ok & part_ready[expected[1:0]] & call_credit[expected[1:0]];

    // SLOT CHOICE
    wire drop        = port_valid & behind;
    wire normal      = port_valid & ~behind & level & slot_ok;
    wire gap         = port_valid & ~behind & ~level & slot_ok;
    wire close_blank = closing & slot_ok;
    wire issue       = normal | gap | close_blank;
    wire take        = drop | normal;
    wire port_free   = ~port_valid | take;
    wire port_empty  = ~port_valid & ~skid_valid;

    // CYCLE AND COMMIT FLAGS
    wire batch_first = (expected[9:0] == 10'd0);
    wire cycle_first = batch_first & (~started | (batches_left == 7'd1));
    wire slot_parity = parity ^ cycle_first;
    wire slot_commit = (cycle_first & coef_pending) | (commit_left != 2'd0);

    assign slot_valid    = issue;
    assign slot_part     = expected[1:0];
    assign slot_data     = {slot_commit, ~normal, slot_parity, expected, normal ? port_data[47:0] : 48'd0};
    assign commit_take   = issue & cycle_first & coef_pending;
    assign commit_slot   = issue & slot_commit;
    assign commit_active = (commit_left != 2'd0);
    assign cycle_start   = issue & cycle_first;
    assign cycle_parity  = slot_parity;
    assign dropped       = drop;
    assign skipped       = gap;

    // BANK DRAIN COMMANDS
    // The bank of the last issued slot is drained when the next batch starts or at a flush.
    wire flush_now = flush_wait & port_empty & ~closing;
    assign bank_command = (issue & batch_first & started) | (flush_now & started);
    assign bank_id      = batch_first ? ~expected[10] : expected[10];

    // PORT REGISTER AND SKID
    wire accept     = in_valid & in_ready;
    wire skid_next  = ~port_free & (skid_valid | accept);
    wire closed_now = intake_closed | command_close | command_flush;

    // READY AHEAD OF RECORDS
    // A cluster is taken only once its record is in the bank, so that a late record holds
    // in_ready instead of the call. The next cluster's index is taken as the one after
    // those held. A cluster out of that order holds in_ready while its blank slots go out,
    // so that no cluster behind it waits for them.
    wire [1:0]  held      = {1'b0, port_valid} + {1'b0, skid_valid};
    wire [2:0]  needed    = {1'b0, held} + {2'b00, accept};
    wire        recorded  = ~record_lead[15] & (record_lead > {13'd0, needed});
    wire        ahead     = port_valid & ~behind & ~level;
    wire [15:0] following = expected + {14'd0, held};
    wire        unordered = accept & (in_data[63:48] != following);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            if (port_free) begin
                port_valid <= skid_valid | accept;
            end
            skid_valid <= skid_next;
            in_ready   <= ~skid_next & intake_enable & ~closed_now & recorded & ~ahead & ~unordered;
        end
    end

    wire port_clk;
    wire skid_clk;

    ppc_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_free & (skid_valid | accept)),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    ppc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (~port_free & accept),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge port_clk) begin
        port_data <= skid_valid ? skid_data : in_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

    // EXPECTED INDEX AND CYCLES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected     <= 16'd0;
            started      <= 1'b0;
            batches_left <= 7'd0;
            parity       <= 1'b1;
            commit_left  <= 2'd0;
        end else if (issue) begin
            expected <= expected + 16'd1;
            started  <= 1'b1;
            if (cycle_first) begin
                batches_left <= batches;
                parity       <= ~parity;
            end else if (batch_first) begin
                batches_left <= batches_left - 7'd1;
            end
            if (cycle_first & coef_pending) begin
                commit_left <= 2'd3;
            end else if (commit_left != 2'd0) begin
                commit_left <= commit_left - 2'd1;
            end
        end
    end

    // CLOSE AND FLUSH
    // A close also covers a flush given in the same write, because it ends with one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_closed <= 1'b0;
            close_wait    <= 1'b0;
            flush_wait    <= 1'b0;
            closing       <= 1'b0;
            closing_left  <= 17'd0;
            flushed       <= 1'b0;
        end else begin
            if (command_close | command_flush) begin
                intake_closed <= 1'b1;
            end
            if (command_close & ~intake_closed) begin
                close_wait <= 1'b1;
            end else if (close_wait & port_empty) begin
                close_wait <= 1'b0;
            end
            if (close_wait & port_empty) begin
                closing      <= 1'b1;
                closing_left <= {batches, 10'd0};
            end else if (close_blank) begin
                closing_left <= closing_left - 17'd1;
                if (closing_left == 17'd1) begin
                    closing <= 1'b0;
                end
            end
            if (command_flush & ~command_close & ~intake_closed) begin
                flush_wait <= 1'b1;
            end else if (close_blank & (closing_left == 17'd1)) begin
                flush_wait <= 1'b1;
            end else if (flush_now) begin
                flush_wait <= 1'b0;
            end
            if (flush_now) begin
                flushed <= 1'b1;
            end
        end
    end

endmodule
