// Spine registers at the top side of every link to one partition.
module ppc_top_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // SLOTS
    input  wire         slot_send,
    input  wire [66:0]  slot_data,
    output reg          part_in_valid,
    output reg  [66:0]  part_in_data,
    input  wire         part_in_ready,
    output reg          in_ready,

    // RELOADS
    input  wire         load_send,
    input  wire [136:0] load_word,
    output reg          part_load_valid,
    output reg  [136:0] part_load_data,
    input  wire         part_load_ready,
    output reg          load_ready,

    // COEFFICIENTS AND BANK COMMANDS
    input  wire         coef_send,
    input  wire [4:0]   coef_address,
    input  wire [9:0]   coef_value,
    output reg          part_coef_valid,
    output reg  [4:0]   part_coef_addr,
    output reg  [9:0]   part_coef_data,
    input  wire         bank_send,
    input  wire         bank_id,
    output reg          part_bank_drain_valid,
    output reg          part_bank_drain_id,

    // DRAINS
    input  wire         part_drain_valid,
    input  wire [127:0] part_drain_data,
    output reg          part_drain_ready,
    output reg          drain_valid,
    output reg  [127:0] drain_data,
    input  wire         drain_room,

    // CALLS AND SAMPLES
    input  wire         part_call_valid,
    input  wire [32:0]  part_call_data,
    output reg          call_valid,
    output reg  [32:0]  call_data,
    input  wire         part_est_valid,
    input  wire [36:0]  part_est_data,
    output reg          est_valid,
    output reg  [36:0]  est_data,
    input  wire         est_taken
);

    // VALIDS AND READIES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_in_valid         <= 1'b0;
            in_ready              <= 1'b0;
            part_load_valid       <= 1'b0;
            load_ready            <= 1'b0;
            part_coef_valid       <= 1'b0;
            part_bank_drain_valid <= 1'b0;
            part_bank_drain_id    <= 1'b0;
            part_drain_ready      <= 1'b0;
            drain_valid           <= 1'b0;
            call_valid            <= 1'b0;
            est_valid             <= 1'b0;
        end else begin
            part_in_valid         <= slot_send;
            in_ready              <= part_in_ready;
            part_load_valid       <= load_send;
            load_ready            <= part_load_ready;
            part_coef_valid       <= coef_send;
            part_bank_drain_valid <= bank_send;
            part_bank_drain_id    <= bank_id;
            part_drain_ready      <= drain_room;
            drain_valid           <= part_drain_valid;
            call_valid            <= part_call_valid;
            if (part_est_valid) begin
                est_valid <= 1'b1;
            end else if (est_taken) begin
                est_valid <= 1'b0;
            end
        end
    end

    // OUTGOING DATA
    // Slot and reload words only change when this partition is addressed.
    wire slot_clk;
    wire load_clk;

    ppc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_send),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    ppc_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_send),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always @(posedge slot_clk) begin
        part_in_data <= slot_data;
    end

    always @(posedge load_clk) begin
        part_load_data <= load_word;
    end

    always @(posedge clk) begin
        part_coef_addr <= coef_address;
        part_coef_data <= coef_value;
    end

    // INCOMING DATA
    // A sample is held until the estimator takes it, because the partitions can send
    // in the same cycle.
    wire est_clk;

    ppc_clock_gate u_est_gate (
        .clk         (clk),
        .enable      (part_est_valid),
        .test_enable (scan_en),
        .gated_clk   (est_clk)
    );

    always @(posedge clk) begin
        drain_data <= part_drain_data;
        call_data  <= part_call_data;
    end

    always @(posedge est_clk) begin
        est_data <= part_est_data;
    end

    // OVERFLOW CHECK
    // Simulation only: a sample that arrives while the held one waits would replace it.
`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && part_est_valid && est_valid && !est_taken) begin
            $error("%m: sample arrives while the held sample waits");
        end
    end
`endif

endmodule
