// Drain sender: one record held at the pin until the top's ready lets it go.
module ppc_part_drain_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // FROM THE BANKS
    input  wire         arrive,
    input  wire [127:0] record,
    output wire         free,          // the send register takes a record from the next read

    // PINS
    input  wire         drain_ready,
    output reg          drain_valid,
    output reg  [127:0] drain_data
);

    reg ready_q;
    reg held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q     <= 1'b0;
            held        <= 1'b0;
            drain_valid <= 1'b0;
        end else begin
            ready_q <= drain_ready;
            if (arrive) begin
                drain_valid <= ready_q;
                held        <= ~ready_q;
            end else if (held && ready_q) begin
                drain_valid <= 1'b1;
                held        <= 1'b0;
            end else begin
                drain_valid <= 1'b0;
            end
        end
    end

    wire data_clk;

    ppc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (arrive),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_data <= 128'd0;
        end else begin
            drain_data <= record;
        end
    end

    // A read issued now lands three cycles later, after a held record has left.
    assign free = ~held | ready_q;

endmodule
