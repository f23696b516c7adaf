// Register-port back end on core_clk: performs each request once.
module ppc_top_bridge_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request,
    input  wire [31:0] register_data,
    output wire        access,
    output reg         ack,
    output reg  [31:0] read_data,
    output reg         active
);

    wire request_seen;
    reg  request_before;

    // REQUEST SYNCHRONIZER
    // Its flops reset to 1, so a request still high when the core leaves reset is not new.
    ppc_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign access = request_seen & ~request_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_before <= 1'b1;
            ack            <= 1'b0;
            active         <= 1'b0;
        end else begin
            request_before <= request_seen;
            active         <= 1'b1;
            if (access) begin
                ack <= 1'b1;
            end else if (~request_seen) begin
                ack <= 1'b0;
            end
        end
    end

    // READ DATA
    // No reset, so a core reset never changes data the front end may be capturing.
    always @(posedge clk) begin
        if (access) begin
            read_data <= register_data;
        end
    end

endmodule
