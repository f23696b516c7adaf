// East-end stage that holds one partition's result next to the merge.
module ppc_top_merge_stage #(
    parameter WIDTH = 33
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             forward,     // FIFO head sent into this stage
    input  wire             taken,       // merge takes the stage this cycle
    input  wire [WIDTH-1:0] head,
    output reg              valid,
    output reg  [WIDTH-1:0] data,
    output reg              released     // stage emptied a cycle ago
);

    wire stage_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid    <= 1'b0;
            released <= 1'b0;
        end else begin
            if (forward) begin
                valid <= 1'b1;
            end else if (taken) begin
                valid <= 1'b0;
            end
            released <= taken;
        end
    end

    ppc_clock_gate u_gate (
        .clk         (clk),
        .enable      (forward),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        data <= head;
    end

endmodule
