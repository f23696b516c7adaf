// History load sequencer: index-order reload pointer and bank gating.
module ppc_top_load #(
    parameter SETTLE = 8   // send to write in the bank, in cycles
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // LOAD PORT
    input  wire         load_valid,
    input  wire [127:0] load_data,
    output reg          load_ready,

    // GATING
    input  wire [15:0]  drained_count,
    input  wire [3:0]   part_ready,

    // RELOADS TO THE PARTITIONS
    output wire         load_send,
    output wire [1:0]   load_part,
    output wire [136:0] load_word,
    output reg  [15:0]  written_count
);

    reg         port_valid;
    reg [127:0] port_data;
    reg         skid_valid;
    reg [127:0] skid_data;
    reg [15:0]  load_count;
    reg [SETTLE-1:0] settle;
    reg         full;

    // A record of batch b loads only after the same record of batch b-2 has left the drain port.
    // The drain count comes from the far end of the spine, so the check is registered and made
    // for the next record with this cycle's count, which can only be behind.
    wire [15:0] ahead = load_count - drained_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 1'b0;
        end else if (load_send) begin
            full <= (ahead >= 16'd2047);
        end else begin
            full <= (ahead >= 16'd2048);
        end
    end

    assign load_send = port_valid & ~full & part_ready[load_count[1:0]];
    assign load_part = load_count[1:0];
    assign load_word = {load_count[10], load_count[9:2], port_data};

    // PORT REGISTER AND SKID
    wire accept    = load_valid & load_ready;
    wire port_free = ~port_valid | load_send;
    wire skid_next = ~port_free & (skid_valid | accept);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            load_ready <= 1'b0;
        end else begin
            if (port_free) begin
                port_valid <= skid_valid | accept;
            end
            skid_valid <= skid_next;
            load_ready <= ~skid_next;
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
        port_data <= skid_valid ? skid_data : load_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= load_data;
    end

    // POINTERS
    // Records reach a partition at most once every four cycles, so each is written
    // within a fixed time of its send.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_count    <= 16'd0;
            settle        <= {SETTLE{1'b0}};
            written_count <= 16'd0;
        end else begin
            if (load_send) begin
                load_count <= load_count + 16'd1;
            end
            settle <= {settle[SETTLE-2:0], load_send};
            if (settle[SETTLE-1]) begin
                written_count <= written_count + 16'd1;
            end
        end
    end

endmodule
