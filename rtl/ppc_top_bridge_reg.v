// Register-port front end on reg_clk: four-phase handshake towards the core.
module ppc_top_bridge_reg (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        test_mode,

    // REGISTER PORT
    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [7:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output reg         csr_ack,
    output reg  [31:0] csr_rdata,

    // TO AND FROM THE CORE
    output reg         request,
    output reg         held_write,
    output reg  [7:0]  held_address,
    output reg  [31:0] held_data,
    input  wire        core_ack,
    input  wire        core_active,
    input  wire [31:0] core_read_data
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] WAIT  = 3'd1;
    localparam [2:0] RETRY = 3'd2;
    localparam [2:0] ACKED = 3'd3;
    localparam [2:0] CLOSE = 3'd4;

    reg        request_in;
    reg        write_in;
    reg [7:0]  address_in;
    reg [31:0] data_in;
    reg [2:0]  state;

    wire ack_seen;
    wire active_seen;
    wire core_running;

    // CORE RESET
    // core_rst_n clears the synchronizers of the core's acknowledge and active levels at
    // once, as it clears those levels in the core, so no acknowledge of an access that a
    // core reset has undone reaches csr_ack. They are released on a reg_clk edge and then
    // follow the levels again.
    ppc_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_running)
    );

    wire link_rst_n = rst_n & core_running;

    // SYNCHRONIZERS
    ppc_sync u_ack_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (core_ack),
        .q     (ack_seen)
    );

    ppc_sync u_active_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (core_active),
        .q     (active_seen)
    );

    // INPUT REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_in <= 1'b0;
        end else begin
            request_in <= csr_req;
        end
    end

    always @(posedge clk) begin
        write_in   <= csr_write;
        address_in <= csr_addr;
        data_in    <= csr_wdata;
    end

    // HELD REQUEST
    // No reset: a reset of this domain alone must not change a request the core may be sampling.
    wire take = (state == IDLE) & request_in & ~ack_seen & active_seen;

    always @(posedge clk) begin
        if (take) begin
            held_write   <= write_in;
            held_address <= address_in;
            held_data    <= data_in;
        end
    end

    // HANDSHAKE
    // A core reset before the acknowledge clears active_seen and ack_seen together, so
    // WAIT drops the request, and it is raised again once the core is running: the
    // access is performed after the reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            request   <= 1'b0;
            csr_ack   <= 1'b0;
            csr_rdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        request <= 1'b1;
                        state   <= WAIT;
                    end
                end
                WAIT: begin
                    if (ack_seen) begin
                        csr_ack   <= 1'b1;
                        csr_rdata <= core_read_data;
                        state     <= ACKED;
                    end else if (~active_seen) begin
                        request <= 1'b0;
                        state   <= RETRY;
                    end
                end
                RETRY: begin
                    if (active_seen & ~ack_seen) begin
                        request <= 1'b1;
                        state   <= WAIT;
                    end
                end
                ACKED: begin
                    if (~request_in) begin
                        request <= 1'b0;
                        state   <= CLOSE;
                    end
                end
                CLOSE: begin
                    if (~ack_seen) begin
                        csr_ack <= 1'b0;
                        state   <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
