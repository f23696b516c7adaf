// Call merge: credits per partition and strict round-robin in slot order.
module ppc_top_call #(
    parameter CREDITS = 5,   // results in flight per partition
    parameter DEPTH   = 5    // results a receive FIFO holds
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // RECEIVE REGISTERS
    input  wire [3:0]   receive_valid,
    input  wire [131:0] receive_data,

    // CREDITS
    input  wire         slot_valid,
    input  wire [1:0]   slot_part,
    output wire [3:0]   credit_ok,

    // CALL PORT
    output reg          call_valid,
    input  wire         call_ready,
    output reg  [31:0]  call_data
);

    localparam [2:0] FULL = CREDITS;

    wire [131:0] head;
    wire [3:0]   forward;       // FIFO head sent to the merge stage
    wire [3:0]   stage_valid;
    wire [131:0] stage_data;
    wire [3:0]   released;      // stage emptied a cycle ago
    reg  [11:0]  credit;
    reg  [1:0]   turn;
    reg          merge_valid;
    reg  [31:0]  merge_data;

    wire [32:0] turn_head  = stage_data[33*turn +: 33];
    wire        turn_ready = stage_valid[turn];
    wire        out_take   = ~call_valid | call_ready;
    wire        merge_take = ~merge_valid | out_take;
    // A result without a call is dropped at the merge without waiting.
    wire        pop_any    = turn_ready & (merge_take | ~turn_head[32]);

    // FIFOS AND CREDITS
    // As in the drain merge, a head is sent only into an empty stage at the merge, which
    // frees itself through a register. A credit returns when its result leaves the FIFO,
    // so the credits can sit next to the slot issue.
    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_fifo
            wire [2:0] count;
            wire       issue = slot_valid & (slot_part == part);
            reg        stage_free;

            ppc_top_fifo #(
                .WIDTH        (33),
                .DEPTH        (DEPTH),
                .POINTER_BITS (3),
                .COUNT_BITS   (3)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .push      (receive_valid[part]),
                .push_data (receive_data[33*part +: 33]),
                .pop       (forward[part]),
                .head      (head[33*part +: 33]),
                .count     (count)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_free <= 1'b1;
                end else if (forward[part]) begin
                    stage_free <= 1'b0;
                end else if (released[part]) begin
                    stage_free <= 1'b1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    credit[3*part +: 3] <= FULL;
                end else if (issue & ~forward[part]) begin
                    credit[3*part +: 3] <= credit[3*part +: 3] - 3'd1;
                end else if (forward[part] & ~issue) begin
                    credit[3*part +: 3] <= credit[3*part +: 3] + 3'd1;
                end
            end

            assign forward[part]   = (count != 3'd0) & stage_free;
            assign credit_ok[part] = (credit[3*part +: 3] != 3'd0);
        end
    endgenerate

    // MERGE STAGES
    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_stage
            ppc_top_merge_stage #(
                .WIDTH (33)
            ) u_stage (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .forward  (forward[part]),
                .taken    (pop_any & (turn == part)),
                .head     (head[33*part +: 33]),
                .valid    (stage_valid[part]),
                .data     (stage_data[33*part +: 33]),
                .released (released[part])
            );
        end
    endgenerate

    // MERGE REGISTER AND OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn        <= 2'd0;
            merge_valid <= 1'b0;
            call_valid  <= 1'b0;
        end else begin
            if (pop_any) begin
                turn <= turn + 2'd1;
            end
            if (merge_take) begin
                merge_valid <= turn_ready & turn_head[32];
            end
            if (out_take) begin
                call_valid <= merge_valid;
            end
        end
    end

    wire merge_clk;
    wire output_clk;

    ppc_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merge_take),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    ppc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (out_take),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge merge_clk) begin
        merge_data <= turn_head[31:0];
    end

    always @(posedge output_clk) begin
        call_data <= merge_data;
    end

endmodule
