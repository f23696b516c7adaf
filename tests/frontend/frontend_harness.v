// Register-port front end with the core side of the bridge and one register around it.
module frontend_harness (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [7:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output wire        csr_ack,
    output wire [31:0] csr_rdata,
    output wire        core_in_reset,
    output wire        register_access,
    output wire        held_write,
    output wire [7:0]  held_address,
    output wire [31:0] held_data,
    output reg  [31:0] det_threshold
);

    localparam [7:0] ADDR_DET_THRESHOLD = 8'h04;

    // RESETS
    // Wired as in the top: the core logic leaves reset behind two pairs of flops.
    wire partition_reset_n;
    wire core_reset_n;
    wire reg_reset_n;

    ppc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (partition_reset_n)
    );

    ppc_reset_sync u_core_release (
        .clk       (core_clk),
        .rst_n_in  (partition_reset_n),
        .test_mode (1'b0),
        .rst_n_out (core_reset_n)
    );

    ppc_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (1'b0),
        .rst_n_out (reg_reset_n)
    );

    assign core_in_reset = ~core_reset_n;

    // BRIDGE
    wire        bridge_request;
    wire        bridge_ack;
    wire        core_active;
    wire [31:0] bridge_read_data;
    wire [31:0] register_read_data;

    ppc_top_bridge_reg u_bridge_reg (
        .clk            (reg_clk),
        .rst_n          (reg_reset_n),
        .core_rst_n     (core_rst_n),
        .test_mode      (1'b0),
        .csr_req        (csr_req),
        .csr_write      (csr_write),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_ack        (csr_ack),
        .csr_rdata      (csr_rdata),
        .request        (bridge_request),
        .held_write     (held_write),
        .held_address   (held_address),
        .held_data      (held_data),
        .core_ack       (bridge_ack),
        .core_active    (core_active),
        .core_read_data (bridge_read_data)
    );

    ppc_top_bridge_core u_bridge_core (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .request       (bridge_request),
        .register_data (register_read_data),
        .access        (register_access),
        .ack           (bridge_ack),
        .read_data     (bridge_read_data),
        .active        (core_active)
    );

    // REGISTER
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            det_threshold <= 32'd1;
        end else if (register_access & held_write & (held_address == ADDR_DET_THRESHOLD)) begin
            det_threshold <= held_data;
        end
    end

    assign register_read_data = (held_address == ADDR_DET_THRESHOLD) ? det_threshold : 32'd0;

endmodule
