// Drain merge: four receive FIFOs joined in index order.
module ppc_top_drain #(
    parameter DEPTH       = 3,   // records a receive FIFO holds
    parameter READY_BELOW = 2    // room while the FIFO holds fewer records
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // RECEIVE REGISTERS
    input  wire [3:0]   receive_valid,
    input  wire [511:0] receive_data,
    output wire [3:0]   room,

    // DRAIN PORT
    output reg          drain_valid,
    input  wire         drain_ready,
    output reg  [127:0] drain_data,

    // PROGRESS
    input  wire         bank_command,
    input  wire         flushed,
    output reg  [15:0]  drained_count,
    output wire         drained
);

    wire [511:0] head;
    wire [3:0]   forward;       // FIFO head sent to the merge stage
    wire [3:0]   stage_valid;
    wire [511:0] stage_data;
    wire [3:0]   released;      // stage emptied a cycle ago
    reg  [1:0]   turn;
    reg  [11:0]  owed;          // records commanded but not yet out

    wire take     = ~drain_valid | drain_ready;
    wire pop_any  = take & stage_valid[turn];
    wire transfer = drain_valid & drain_ready;

    // FIFOS
    // A FIFO sits with its link registers at the partition's throat and its stage at the
    // merge. A head is sent only into an empty stage, and the stage frees itself through a
    // register, so the merge select never reaches the FIFO and nothing crosses the spine
    // twice in one cycle.
    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_fifo
            wire [2:0] count;
            reg        stage_free;

            ppc_top_fifo #(
                .WIDTH        (128),
                .DEPTH        (DEPTH),
                .POINTER_BITS (2),
                .COUNT_BITS   (3)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .push      (receive_valid[part]),
                .push_data (receive_data[128*part +: 128]),
                .pop       (forward[part]),
                .head      (head[128*part +: 128]),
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

            assign forward[part] = (count != 3'd0) & stage_free;
            assign room[part]    = (count < READY_BELOW);
        end
    endgenerate

    // MERGE STAGES
    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_stage
            ppc_top_merge_stage #(
                .WIDTH (128)
            ) u_stage (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .forward  (forward[part]),
                .taken    (pop_any & (turn == part)),
                .head     (head[128*part +: 128]),
                .valid    (stage_valid[part]),
                .data     (stage_data[128*part +: 128]),
                .released (released[part])
            );
        end
    endgenerate

    // MERGE AND OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
            turn        <= 2'd0;
        end else begin
            if (take) begin
                drain_valid <= stage_valid[turn];
            end
            if (pop_any) begin
                turn <= turn + 2'd1;
            end
        end
    end

    wire output_clk;

    ppc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (pop_any),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        drain_data <= stage_data[128*turn +: 128];
    end

    // DRAIN PROGRESS
    // Transfers are counted a cycle late, to keep drain_ready off the counters.
    reg counted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted       <= 1'b0;
            drained_count <= 16'd0;
            owed          <= 12'd0;
        end else begin
            counted <= transfer;
            if (counted) begin
                drained_count <= drained_count + 16'd1;
            end
            if (bank_command & ~counted) begin
                owed <= owed + 12'd1024;
            end else if (bank_command & counted) begin
                owed <= owed + 12'd1023;
            end else if (counted) begin
                owed <= owed - 12'd1;
            end
        end
    end

    assign drained = flushed & (owed == 12'd0);

endmodule
