// Coefficient masters, apply and the broadcast to the partition shadows.
module ppc_top_coef #(
    parameter W = 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    // REGISTER WRITES
    input  wire            write,
    input  wire [7:0]      address,
    input  wire [9:0]      value,
    input  wire            command_apply,

    // ESTIMATOR RESULT
    input  wire            solve_valid,
    input  wire [W*10-1:0] solve_row,
    input  wire [9:0]      solve_lead,

    // COMMIT
    input  wire            commit_take,
    input  wire            commit_slot,
    input  wire            commit_active,
    output reg             pending,
    output wire            apply_busy,
    output wire            cancelled,

    // BROADCAST
    output wire            coef_send,
    output wire [4:0]      coef_address,
    output wire [9:0]      coef_value,

    // MASTERS
    output wire [159:0]    xtalk,
    output wire [W*10-1:0] row,
    output reg  [9:0]      lead
);

    localparam integer LAST_WORD_INDEX = 16 + W;
    localparam integer ROW_END_ADDRESS = 32 + W;
    localparam [4:0]   LAST_WORD       = LAST_WORD_INDEX[4:0];
    localparam [7:0]   ROW_END         = ROW_END_ADDRESS[7:0];

    reg        broadcasting;
    reg [4:0]  word;
    reg [5:0]  window;

    // WRITE DECODE
    wire write_xtalk = write & (address[7:4] == 4'h1);
    wire write_row   = write & (address >= 8'h20) & (address < ROW_END);
    wire write_lead  = write & (address == 8'h26);
    wire write_any   = write_xtalk | write_row | write_lead;

    // MASTERS
    // One clock gate for the whole set, open in reset so that the reset also acts on a
    // clock edge. When a register write and a solver result meet in one cycle, the register
    // write keeps its entry.
    wire master_clk;

    ppc_clock_gate u_master_gate (
        .clk         (clk),
        .enable      (write_any | solve_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (master_clk)
    );

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : gen_matrix
            localparam [9:0] IDENTITY = (n % 5 == 0) ? 10'd256 : 10'd0;
            reg [9:0] entry;

            always @(posedge master_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= IDENTITY;
                end else if (write_xtalk & (address[3:0] == n)) begin
                    entry <= value;
                end
            end

            assign xtalk[10*n +: 10] = entry;
        end

        for (n = 0; n < W; n = n + 1) begin : gen_row
            reg [9:0] entry;

            always @(posedge master_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= 10'd0;
                end else if (write_row & (address[2:0] == n)) begin
                    entry <= value;
                end else if (solve_valid) begin
                    entry <= solve_row[10*n +: 10];
                end
            end

            assign row[10*n +: 10] = entry;
        end
    endgenerate

    always @(posedge master_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead <= 10'd0;
        end else if (write_lead) begin
            lead <= value;
        end else if (solve_valid) begin
            lead <= solve_lead;
        end
    end

    // APPLY, CANCEL AND PENDING
    // A register write cancels a set that is broadcasting or pending. A solver result
    // restarts the broadcast with the whole master set.
    wire idle_window = commit_active | (window != 6'd0);
    wire last_word   = (word == LAST_WORD);

    assign coef_send  = broadcasting & ~idle_window;
    assign apply_busy = broadcasting | pending;
    assign cancelled  = write_any & (broadcasting | (pending & ~commit_take));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcasting <= 1'b0;
            pending      <= 1'b0;
            word         <= 5'd0;
            window       <= 6'd0;
        end else begin
            if (command_apply | solve_valid) begin
                broadcasting <= 1'b1;
                pending      <= 1'b0;
                word         <= 5'd0;
            end else if (cancelled) begin
                broadcasting <= 1'b0;
                pending      <= 1'b0;
            end else if (coef_send) begin
                word <= word + 5'd1;
                if (last_word) begin
                    broadcasting <= 1'b0;
                    pending      <= 1'b1;
                end
            end else if (commit_take) begin
                pending <= 1'b0;
            end
            if (commit_slot) begin
                window <= 6'd32;
            end else if (window != 6'd0) begin
                window <= window - 6'd1;
            end
        end
    end

    // BROADCAST WORD
    // Words 0 to 15 are the matrix and words 16 on the row. The last word is the lead at address 22.
    wire [79:0] row_padded = {{(80 - W*10){1'b0}}, row};

    assign coef_address = last_word ? 5'd22 : word;
    assign coef_value   = (word < 5'd16) ? xtalk[10*word[3:0] +: 10] :
                          last_word      ? lead :
                          row_padded[10*word[2:0] +: 10];

endmodule
