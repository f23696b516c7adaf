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

    wire core_running;
    wire link_rst_n;
    reg  ack_stage;
    reg  ack_seen;
    reg  active_stage;
    reg  active_seen;

    // CORE RESET
    // core_running falls as soon as core_rst_n does and rises two reg_clk edges after it.
    // It clears the first stages of the two synchronizers below and gates the acknowledge,
    // nothing else. Every other register sees the core reset only through the second
    // stages, which change on reg_clk edges, so a core reset near an edge cannot split
    // their decision.
    ppc_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_running)
    );

    assign link_rst_n = rst_n & core_running;

    // SYNCHRONIZERS
    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            ack_stage    <= 1'b0;
            active_stage <= 1'b0;
        end else begin
            ack_stage    <= core_ack;
            active_stage <= core_active;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_seen    <= 1'b0;
            active_seen <= 1'b0;
        end else begin
            ack_seen    <= ack_stage;
            active_seen <= active_stage;
        end
    end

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

    // ACKNOWLEDGE
    // csr_ack alone decides between acknowledging and holding an access, and it reads
    // core_running directly, so no acknowledge is given at an edge after the core has
    // entered reset. The state follows csr_ack one edge later.
    wire acknowledge = (state == WAIT) & ack_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csr_ack <= 1'b0;
        end else if (acknowledge & core_running) begin
            csr_ack <= 1'b1;
        end else if ((state == CLOSE) & ~ack_seen) begin
            csr_ack <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csr_rdata <= 32'd0;
        end else if (acknowledge) begin
            csr_rdata <= core_read_data;
        end
    end

    // HANDSHAKE
    // A core reset that wins over the acknowledge clears active_seen, so WAIT drops the
    // request and raises it again once the core is running: the access is performed after
    // the reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= IDLE;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        request <= 1'b1;
                        state   <= WAIT;
                    end
                end
                WAIT: begin
                    if (csr_ack) begin
                        state <= ACKED;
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
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
