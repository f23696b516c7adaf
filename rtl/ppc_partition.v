// One partition of the corrector: a quarter of the clusters, their history banks and datapath.
module ppc_partition #(
    parameter W = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [66:0]  in_data,

    input  wire         load_valid,
    output wire         load_ready,
    input  wire [136:0] load_data,

    output wire         drain_valid,
    input  wire         drain_ready,
    output wire [127:0] drain_data,

    output wire         call_valid,
    output wire [32:0]  call_data,

    output wire         est_valid,
    output wire [36:0]  est_data,

    input  wire         coef_valid,
    input  wire [4:0]   coef_addr,
    input  wire [9:0]   coef_data,

    input  wire         bank_drain_valid,
    input  wire         bank_drain_id
);

    localparam CALLS = 10 * W;

    // RESET AND TEST
    wire rst_n;

    ppc_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // Chains are stitched after placement.
    assign scan_out = 4'b0000;

    wire unused_scan = ^scan_in;

    // INTAKE LINK
    // Its probe tells whether a slot of the bank waiting to be drained is still queued.
    wire [10:0] stage;
    wire [66:0] slot_head;
    wire        slot_ready;
    wire [8:0]  slot_key;
    wire        drain_bank_probe;
    wire        drain_bank_queued;

    ppc_part_link_rx #(
        .WIDTH      (67),
        .KEY_LSB    (50),
        .PROBE_MASK (9'h100)
    ) u_in_rx (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .pin_valid  (in_valid),
        .pin_data   (in_data),
        .ready      (in_ready),
        .pop        (stage[0]),
        .head_data  (slot_head),
        .next_valid (slot_ready),
        .next_key   (slot_key),
        .probe_key  ({drain_bank_probe, 8'd0}),
        .probe_hit  (drain_bank_queued)
    );

    // RELOAD LINK
    // Its probe holds a record read while a reload of the same bank and address is
    // still queued, so a slot may reach the partition in the same cycle as its record.
    wire [136:0] load_head;
    wire         load_pop;
    wire         load_next;
    wire [8:0]   load_key;
    wire         load_pending;

    ppc_part_link_rx #(
        .WIDTH      (137),
        .KEY_LSB    (128),
        .PROBE_MASK (9'h1FF)
    ) u_load_rx (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .pin_valid  (load_valid),
        .pin_data   (load_data),
        .ready      (load_ready),
        .pop        (load_pop),
        .head_data  (load_head),
        .next_valid (load_next),
        .next_key   (load_key),
        .probe_key  (slot_key),
        .probe_hit  (load_pending)
    );

    // The reload address is taken from the registered access, not from the head.
    wire unused_load_key = ^load_head[136:128];

    // SEQUENCER
    wire             reload_phase;
    wire [1:0]       mem_enable;
    wire             mem_write;
    wire [7:0]       mem_addr;
    wire             read_bank;
    wire             drain_free;
    wire             drain_arrive;
    wire             bank_a;
    wire             bank_b;
    wire             bank_c;
    wire [7:0]       addr_c;

    ppc_part_sequencer u_sequencer (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .slot_ready        (slot_ready),
        .slot_key          (slot_key),
        .load_pending      (load_pending),
        .stage             (stage),
        .load_ready        (load_next),
        .load_key          (load_key),
        .load_pop          (load_pop),
        .bank_a            (bank_a),
        .bank_b            (bank_b),
        .bank_c            (bank_c),
        .addr_c            (addr_c),
        .bank_drain_valid  (bank_drain_valid),
        .bank_drain_id     (bank_drain_id),
        .drain_bank_probe  (drain_bank_probe),
        .drain_bank_queued (drain_bank_queued),
        .drain_free        (drain_free),
        .drain_arrive      (drain_arrive),
        .reload_phase      (reload_phase),
        .mem_enable        (mem_enable),
        .mem_write         (mem_write),
        .mem_addr          (mem_addr),
        .read_bank         (read_bank)
    );

    // HISTORY BANKS
    wire [127:0] wb_record;
    wire [127:0] read_data;

    // Phase 1 writes back a processed record, phase 3 a reload.
    wire [127:0] mem_wdata = reload_phase ? load_head[127:0] : wb_record;

    ppc_part_banks u_banks (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .mem_enable (mem_enable),
        .mem_write  (mem_write),
        .mem_addr   (mem_addr),
        .mem_wdata  (mem_wdata),
        .read_bank  (read_bank),
        .read_data  (read_data)
    );

    // COEFFICIENTS
    wire [159:0]     matrix;
    wire [CALLS-1:0] lag;
    wire [9:0]       lead;
    wire             commit_a;

    ppc_part_coef #(
        .W (W)
    ) u_coef (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .coef_valid    (coef_valid),
        .coef_addr     (coef_addr),
        .coef_data     (coef_data),
        .commit_matrix (stage[0] & slot_head[66]),
        .commit_row    (stage[2] & commit_a),
        .matrix        (matrix),
        .lag           (lag),
        .lead          (lead)
    );

    // CROSSTALK
    wire [47:0] operand;
    wire [63:0] s_now;
    wire [63:0] s_prev;
    wire [47:0] raw_now = slot_head[47:0] & {48{~slot_head[65]}};

    ppc_part_crosstalk u_crosstalk (
        .clk            (core_clk),
        .scan_en        (scan_en),
        .matrix         (matrix),
        .load_now       (stage[0]),
        .raw_now        (raw_now),
        .load_prev      (stage[2]),
        .raw_prev       (read_data[47:0]),
        .operand        (operand),
        .high_rows_next (stage[1] | stage[3]),
        .sum_now_low    (stage[2]),
        .sum_now_high   (stage[3]),
        .sum_prev_low   (stage[4]),
        .s_now          (s_now),
        .s_prev         (s_prev)
    );

    // PHASING
    wire [CALLS-1:0] calls_a;
    wire             blank_a;
    wire             blank_b;
    wire [63:0]      x;

    ppc_part_phasing #(
        .W (W)
    ) u_phasing (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .lag        (lag),
        .lead       (lead),
        .calls      (calls_a),
        .blank_now  (blank_a),
        .blank_next (blank_b),
        .s_now      (s_now),
        .s_prev     (s_prev),
        .lag_next   (stage[2]),
        .lead_next  (stage[3]),
        .x          (x)
    );

    // BASE CALL
    wire [1:0] base;
    wire [7:0] intensity;
    wire [5:0] quality;
    wire       missing_b;

    ppc_part_basecall u_basecall (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .x         (x),
        .rank      (stage[7]),
        .start     (stage[8]),
        .step      (stage[9]),
        .missing   (missing_b),
        .base      (base),
        .intensity (intensity),
        .quality   (quality)
    );

    // RECORD AND RESULTS
    ppc_part_record #(
        .W (W)
    ) u_record (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .stage        (stage),
        .slot_fields  (slot_head[66:48]),
        .raw_now      (operand),
        .read_calls   (read_data[48 +: CALLS]),
        .read_missing (read_data[126]),
        .read_valid   (read_data[127]),
        .s_now        (s_now),
        .x            (x),
        .base         (base),
        .intensity    (intensity),
        .quality      (quality),
        .bank_a       (bank_a),
        .blank_a      (blank_a),
        .commit_a     (commit_a),
        .calls_a      (calls_a),
        .bank_b       (bank_b),
        .blank_b      (blank_b),
        .bank_c       (bank_c),
        .addr_c       (addr_c),
        .missing_b    (missing_b),
        .wb_record    (wb_record),
        .call_valid   (call_valid),
        .call_data    (call_data),
        .est_valid    (est_valid),
        .est_data     (est_data)
    );

    // DRAIN
    ppc_part_drain_tx u_drain_tx (
        .clk         (core_clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .arrive      (drain_arrive),
        .record      (read_data),
        .free        (drain_free),
        .drain_ready (drain_ready),
        .drain_valid (drain_valid),
        .drain_data  (drain_data)
    );

endmodule
