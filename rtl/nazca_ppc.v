// nazca-ppc phasing corrector: four partitions around the top-level spine.
module nazca_ppc #(
    parameter W = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    // INTENSITY IN
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [63:0]  in_data,

    // HISTORY LOAD AND DRAIN
    input  wire         load_valid,
    output wire         load_ready,
    input  wire [127:0] load_data,
    output wire         drain_valid,
    input  wire         drain_ready,
    output wire [127:0] drain_data,

    // CALL OUT
    output wire         call_valid,
    input  wire         call_ready,
    output wire [31:0]  call_data,

    // REGISTER PORT
    input  wire         csr_req,
    input  wire         csr_write,
    input  wire [7:0]   csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire         csr_ack,
    output wire [31:0]  csr_rdata,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [26:0]  scan_in,
    output wire [26:0]  scan_out
);

    // RESETS
    // One synchronizer releases core_rst_n for the whole core. Its output is the
    // partitions' reset pin, timed like any core_clk path, so each partition's own
    // synchronizer releases on the same edge. The top's core logic waits the same two
    // edges behind a second pair of flops, so the top and the four partitions leave
    // reset together.
    wire partition_reset_n;
    wire core_reset_n;
    wire reg_reset_n;

    ppc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (partition_reset_n)
    );

    ppc_reset_sync u_core_release (
        .clk       (core_clk),
        .rst_n_in  (partition_reset_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    ppc_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_reset_n)
    );

    // REGISTER PORT BRIDGE
    wire        bridge_request;
    wire        held_write;
    wire [7:0]  held_address;
    wire [31:0] held_data;
    wire        bridge_ack;
    wire        core_active;
    wire [31:0] bridge_read_data;
    wire        register_access;
    wire [31:0] register_read_data;

    ppc_top_bridge_reg u_bridge_reg (
        .clk            (reg_clk),
        .rst_n          (reg_reset_n),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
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

    // REGISTERS
    wire            command_apply;
    wire            command_flush;
    wire            command_close;
    wire            intake_enable;
    wire            est_enable;
    wire [6:0]      cycle_batches;
    wire [31:0]     det_threshold;
    wire [9:0]      rate_max;
    wire            dropped;
    wire            skipped;
    wire            fail_overflow;
    wire            fail_singular;
    wire            fail_range;
    wire            cancelled;
    wire            cycle_start;
    wire            solve_accepted;
    wire [9:0]      rate_p;
    wire [9:0]      rate_q;
    wire            apply_busy;
    wire            solve_busy;
    wire            closing;
    wire            drained;
    wire            intake_closed;
    wire [159:0]    xtalk;
    wire [W*10-1:0] row;
    wire [9:0]      lead;

    ppc_top_regs #(
        .W (W)
    ) u_regs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .access         (register_access),
        .write          (held_write),
        .address        (held_address),
        .write_data     (held_data),
        .read_data      (register_read_data),
        .command_apply  (command_apply),
        .command_flush  (command_flush),
        .command_close  (command_close),
        .intake_enable  (intake_enable),
        .est_enable     (est_enable),
        .cycle_batches  (cycle_batches),
        .det_threshold  (det_threshold),
        .rate_max       (rate_max),
        .dropped        (dropped),
        .skipped        (skipped),
        .fail_overflow  (fail_overflow),
        .fail_singular  (fail_singular),
        .fail_range     (fail_range),
        .cancelled      (cancelled),
        .cycle_start    (cycle_start),
        .solve_accepted (solve_accepted),
        .solve_p        (rate_p),
        .solve_q        (rate_q),
        .apply_busy     (apply_busy),
        .solve_busy     (solve_busy),
        .closing        (closing),
        .drained        (drained),
        .intake_closed  (intake_closed),
        .xtalk          (xtalk),
        .row            (row),
        .lead           (lead)
    );

    // INTAKE
    wire [15:0] written_count;
    wire [3:0]  link_in_ready;
    wire [3:0]  call_credit;
    wire        coef_pending;
    wire        slot_valid;
    wire [1:0]  slot_part;
    wire [66:0] slot_data;
    wire        commit_take;
    wire        commit_slot;
    wire        commit_active;
    wire        cycle_parity;
    wire        bank_command;
    wire        bank_id;
    wire        flushed;

    ppc_top_intake u_intake (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_ready      (in_ready),
        .intake_enable (intake_enable),
        .cycle_batches (cycle_batches),
        .command_close (command_close),
        .command_flush (command_flush),
        .written_count (written_count),
        .part_ready    (link_in_ready),
        .call_credit   (call_credit),
        .coef_pending  (coef_pending),
        .slot_valid    (slot_valid),
        .slot_part     (slot_part),
        .slot_data     (slot_data),
        .commit_take   (commit_take),
        .commit_slot   (commit_slot),
        .commit_active (commit_active),
        .cycle_start   (cycle_start),
        .cycle_parity  (cycle_parity),
        .bank_command  (bank_command),
        .bank_id       (bank_id),
        .dropped       (dropped),
        .skipped       (skipped),
        .flushed       (flushed),
        .closing       (closing),
        .intake_closed (intake_closed)
    );

    // LOAD SEQUENCER
    wire [15:0]  drained_count;
    wire [3:0]   link_load_ready;
    wire         load_send;
    wire [1:0]   load_part;
    wire [136:0] load_word;

    ppc_top_load u_load (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .load_valid    (load_valid),
        .load_data     (load_data),
        .load_ready    (load_ready),
        .drained_count (drained_count),
        .part_ready    (link_load_ready),
        .load_send     (load_send),
        .load_part     (load_part),
        .load_word     (load_word),
        .written_count (written_count)
    );

    // DRAIN MERGE
    wire [3:0]   receive_drain_valid;
    wire [511:0] receive_drain_data;
    wire [3:0]   drain_room;

    ppc_top_drain u_drain (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .receive_valid (receive_drain_valid),
        .receive_data  (receive_drain_data),
        .room          (drain_room),
        .drain_valid   (drain_valid),
        .drain_ready   (drain_ready),
        .drain_data    (drain_data),
        .bank_command  (bank_command),
        .flushed       (flushed),
        .drained_count (drained_count),
        .drained       (drained)
    );

    // CALL MERGE
    wire [3:0]   receive_call_valid;
    wire [131:0] receive_call_data;

    ppc_top_call u_call (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .receive_valid (receive_call_valid),
        .receive_data  (receive_call_data),
        .slot_valid    (slot_valid),
        .slot_part     (slot_part),
        .credit_ok     (call_credit),
        .call_valid    (call_valid),
        .call_ready    (call_ready),
        .call_data     (call_data)
    );

    // ESTIMATOR
    wire [3:0]   receive_est_valid;
    wire [147:0] receive_est_data;
    wire [3:0]   est_taken;
    wire         copy_valid;
    wire [39:0]  copy_ll;
    wire [39:0]  copy_lq;
    wire [39:0]  copy_qq;
    wire [39:0]  copy_ly;
    wire [39:0]  copy_qy;
    wire [4:0]   copy_overflow;
    wire [W*10-1:0] solve_row;

    ppc_top_estimator u_estimator (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .receive_valid (receive_est_valid),
        .receive_data  (receive_est_data),
        .taken         (est_taken),
        .cycle_start   (cycle_start),
        .cycle_parity  (cycle_parity),
        .copy_valid    (copy_valid),
        .copy_ll       (copy_ll),
        .copy_lq       (copy_lq),
        .copy_qq       (copy_qq),
        .copy_ly       (copy_ly),
        .copy_qy       (copy_qy),
        .copy_overflow (copy_overflow)
    );

    ppc_top_solver #(
        .W (W)
    ) u_solver (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .start         (copy_valid & est_enable),
        .sum_ll        (copy_ll),
        .sum_lq        (copy_lq),
        .sum_qq        (copy_qq),
        .sum_ly        (copy_ly),
        .sum_qy        (copy_qy),
        .sum_overflow  (copy_overflow),
        .det_threshold (det_threshold),
        .rate_max      (rate_max),
        .row           (row),
        .busy          (solve_busy),
        .accepted      (solve_accepted),
        .fail_overflow (fail_overflow),
        .fail_singular (fail_singular),
        .fail_range    (fail_range),
        .rate_p        (rate_p),
        .rate_q        (rate_q),
        .new_row       (solve_row)
    );

    // COEFFICIENTS
    wire       coef_send;
    wire [4:0] coef_address;
    wire [9:0] coef_value;

    ppc_top_coef #(
        .W (W)
    ) u_coef (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .write         (register_access & held_write),
        .address       (held_address),
        .value         (held_data[9:0]),
        .command_apply (command_apply),
        .solve_valid   (solve_accepted),
        .solve_row     (solve_row),
        .solve_lead    (rate_q),
        .commit_take   (commit_take),
        .commit_slot   (commit_slot),
        .commit_active (commit_active),
        .pending       (coef_pending),
        .apply_busy    (apply_busy),
        .cancelled     (cancelled),
        .coef_send     (coef_send),
        .coef_address  (coef_address),
        .coef_value    (coef_value),
        .xtalk         (xtalk),
        .row           (row),
        .lead          (lead)
    );

    // LINKS
    wire [3:0]   part_in_valid;
    wire [267:0] part_in_data;
    wire [3:0]   part_in_ready;
    wire [3:0]   part_load_valid;
    wire [547:0] part_load_data;
    wire [3:0]   part_load_ready;
    wire [3:0]   part_coef_valid;
    wire [19:0]  part_coef_addr;
    wire [39:0]  part_coef_data;
    wire [3:0]   part_bank_valid;
    wire [3:0]   part_bank_id;
    wire [3:0]   part_drain_valid;
    wire [511:0] part_drain_data;
    wire [3:0]   part_drain_ready;
    wire [3:0]   part_call_valid;
    wire [131:0] part_call_data;
    wire [3:0]   part_est_valid;
    wire [147:0] part_est_data;

    ppc_top_link u_link0 (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .slot_send             (slot_valid & (slot_part == 2'd0)),
        .slot_data             (slot_data),
        .part_in_valid         (part_in_valid[0]),
        .part_in_data          (part_in_data[67*0 +: 67]),
        .part_in_ready         (part_in_ready[0]),
        .in_ready              (link_in_ready[0]),
        .load_send             (load_send & (load_part == 2'd0)),
        .load_word             (load_word),
        .part_load_valid       (part_load_valid[0]),
        .part_load_data        (part_load_data[137*0 +: 137]),
        .part_load_ready       (part_load_ready[0]),
        .load_ready            (link_load_ready[0]),
        .coef_send             (coef_send),
        .coef_address          (coef_address),
        .coef_value            (coef_value),
        .part_coef_valid       (part_coef_valid[0]),
        .part_coef_addr        (part_coef_addr[5*0 +: 5]),
        .part_coef_data        (part_coef_data[10*0 +: 10]),
        .bank_send             (bank_command),
        .bank_id               (bank_id),
        .part_bank_drain_valid (part_bank_valid[0]),
        .part_bank_drain_id    (part_bank_id[0]),
        .part_drain_valid      (part_drain_valid[0]),
        .part_drain_data       (part_drain_data[128*0 +: 128]),
        .part_drain_ready      (part_drain_ready[0]),
        .drain_valid           (receive_drain_valid[0]),
        .drain_data            (receive_drain_data[128*0 +: 128]),
        .drain_room            (drain_room[0]),
        .part_call_valid       (part_call_valid[0]),
        .part_call_data        (part_call_data[33*0 +: 33]),
        .call_valid            (receive_call_valid[0]),
        .call_data             (receive_call_data[33*0 +: 33]),
        .part_est_valid        (part_est_valid[0]),
        .part_est_data         (part_est_data[37*0 +: 37]),
        .est_valid             (receive_est_valid[0]),
        .est_data              (receive_est_data[37*0 +: 37]),
        .est_taken             (est_taken[0])
    );

    ppc_top_link u_link1 (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .slot_send             (slot_valid & (slot_part == 2'd1)),
        .slot_data             (slot_data),
        .part_in_valid         (part_in_valid[1]),
        .part_in_data          (part_in_data[67*1 +: 67]),
        .part_in_ready         (part_in_ready[1]),
        .in_ready              (link_in_ready[1]),
        .load_send             (load_send & (load_part == 2'd1)),
        .load_word             (load_word),
        .part_load_valid       (part_load_valid[1]),
        .part_load_data        (part_load_data[137*1 +: 137]),
        .part_load_ready       (part_load_ready[1]),
        .load_ready            (link_load_ready[1]),
        .coef_send             (coef_send),
        .coef_address          (coef_address),
        .coef_value            (coef_value),
        .part_coef_valid       (part_coef_valid[1]),
        .part_coef_addr        (part_coef_addr[5*1 +: 5]),
        .part_coef_data        (part_coef_data[10*1 +: 10]),
        .bank_send             (bank_command),
        .bank_id               (bank_id),
        .part_bank_drain_valid (part_bank_valid[1]),
        .part_bank_drain_id    (part_bank_id[1]),
        .part_drain_valid      (part_drain_valid[1]),
        .part_drain_data       (part_drain_data[128*1 +: 128]),
        .part_drain_ready      (part_drain_ready[1]),
        .drain_valid           (receive_drain_valid[1]),
        .drain_data            (receive_drain_data[128*1 +: 128]),
        .drain_room            (drain_room[1]),
        .part_call_valid       (part_call_valid[1]),
        .part_call_data        (part_call_data[33*1 +: 33]),
        .call_valid            (receive_call_valid[1]),
        .call_data             (receive_call_data[33*1 +: 33]),
        .part_est_valid        (part_est_valid[1]),
        .part_est_data         (part_est_data[37*1 +: 37]),
        .est_valid             (receive_est_valid[1]),
        .est_data              (receive_est_data[37*1 +: 37]),
        .est_taken             (est_taken[1])
    );

    ppc_top_link u_link2 (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .slot_send             (slot_valid & (slot_part == 2'd2)),
        .slot_data             (slot_data),
        .part_in_valid         (part_in_valid[2]),
        .part_in_data          (part_in_data[67*2 +: 67]),
        .part_in_ready         (part_in_ready[2]),
        .in_ready              (link_in_ready[2]),
        .load_send             (load_send & (load_part == 2'd2)),
        .load_word             (load_word),
        .part_load_valid       (part_load_valid[2]),
        .part_load_data        (part_load_data[137*2 +: 137]),
        .part_load_ready       (part_load_ready[2]),
        .load_ready            (link_load_ready[2]),
        .coef_send             (coef_send),
        .coef_address          (coef_address),
        .coef_value            (coef_value),
        .part_coef_valid       (part_coef_valid[2]),
        .part_coef_addr        (part_coef_addr[5*2 +: 5]),
        .part_coef_data        (part_coef_data[10*2 +: 10]),
        .bank_send             (bank_command),
        .bank_id               (bank_id),
        .part_bank_drain_valid (part_bank_valid[2]),
        .part_bank_drain_id    (part_bank_id[2]),
        .part_drain_valid      (part_drain_valid[2]),
        .part_drain_data       (part_drain_data[128*2 +: 128]),
        .part_drain_ready      (part_drain_ready[2]),
        .drain_valid           (receive_drain_valid[2]),
        .drain_data            (receive_drain_data[128*2 +: 128]),
        .drain_room            (drain_room[2]),
        .part_call_valid       (part_call_valid[2]),
        .part_call_data        (part_call_data[33*2 +: 33]),
        .call_valid            (receive_call_valid[2]),
        .call_data             (receive_call_data[33*2 +: 33]),
        .part_est_valid        (part_est_valid[2]),
        .part_est_data         (part_est_data[37*2 +: 37]),
        .est_valid             (receive_est_valid[2]),
        .est_data              (receive_est_data[37*2 +: 37]),
        .est_taken             (est_taken[2])
    );

    ppc_top_link u_link3 (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .slot_send             (slot_valid & (slot_part == 2'd3)),
        .slot_data             (slot_data),
        .part_in_valid         (part_in_valid[3]),
        .part_in_data          (part_in_data[67*3 +: 67]),
        .part_in_ready         (part_in_ready[3]),
        .in_ready              (link_in_ready[3]),
        .load_send             (load_send & (load_part == 2'd3)),
        .load_word             (load_word),
        .part_load_valid       (part_load_valid[3]),
        .part_load_data        (part_load_data[137*3 +: 137]),
        .part_load_ready       (part_load_ready[3]),
        .load_ready            (link_load_ready[3]),
        .coef_send             (coef_send),
        .coef_address          (coef_address),
        .coef_value            (coef_value),
        .part_coef_valid       (part_coef_valid[3]),
        .part_coef_addr        (part_coef_addr[5*3 +: 5]),
        .part_coef_data        (part_coef_data[10*3 +: 10]),
        .bank_send             (bank_command),
        .bank_id               (bank_id),
        .part_bank_drain_valid (part_bank_valid[3]),
        .part_bank_drain_id    (part_bank_id[3]),
        .part_drain_valid      (part_drain_valid[3]),
        .part_drain_data       (part_drain_data[128*3 +: 128]),
        .part_drain_ready      (part_drain_ready[3]),
        .drain_valid           (receive_drain_valid[3]),
        .drain_data            (receive_drain_data[128*3 +: 128]),
        .drain_room            (drain_room[3]),
        .part_call_valid       (part_call_valid[3]),
        .part_call_data        (part_call_data[33*3 +: 33]),
        .call_valid            (receive_call_valid[3]),
        .call_data             (receive_call_data[33*3 +: 33]),
        .part_est_valid        (part_est_valid[3]),
        .part_est_data         (part_est_data[37*3 +: 37]),
        .est_valid             (receive_est_valid[3]),
        .est_data              (receive_est_data[37*3 +: 37]),
        .est_taken             (est_taken[3])
    );

    // PARTITIONS
    ppc_partition #(
        .W (W)
    ) u_part0 (
        .core_clk         (core_clk),
        .core_rst_n       (partition_reset_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[4*0 +: 4]),
        .scan_out         (scan_out[4*0 +: 4]),
        .in_valid         (part_in_valid[0]),
        .in_ready         (part_in_ready[0]),
        .in_data          (part_in_data[67*0 +: 67]),
        .load_valid       (part_load_valid[0]),
        .load_ready       (part_load_ready[0]),
        .load_data        (part_load_data[137*0 +: 137]),
        .drain_valid      (part_drain_valid[0]),
        .drain_ready      (part_drain_ready[0]),
        .drain_data       (part_drain_data[128*0 +: 128]),
        .call_valid       (part_call_valid[0]),
        .call_data        (part_call_data[33*0 +: 33]),
        .est_valid        (part_est_valid[0]),
        .est_data         (part_est_data[37*0 +: 37]),
        .coef_valid       (part_coef_valid[0]),
        .coef_addr        (part_coef_addr[5*0 +: 5]),
        .coef_data        (part_coef_data[10*0 +: 10]),
        .bank_drain_valid (part_bank_valid[0]),
        .bank_drain_id    (part_bank_id[0])
    );

    ppc_partition #(
        .W (W)
    ) u_part1 (
        .core_clk         (core_clk),
        .core_rst_n       (partition_reset_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[4*1 +: 4]),
        .scan_out         (scan_out[4*1 +: 4]),
        .in_valid         (part_in_valid[1]),
        .in_ready         (part_in_ready[1]),
        .in_data          (part_in_data[67*1 +: 67]),
        .load_valid       (part_load_valid[1]),
        .load_ready       (part_load_ready[1]),
        .load_data        (part_load_data[137*1 +: 137]),
        .drain_valid      (part_drain_valid[1]),
        .drain_ready      (part_drain_ready[1]),
        .drain_data       (part_drain_data[128*1 +: 128]),
        .call_valid       (part_call_valid[1]),
        .call_data        (part_call_data[33*1 +: 33]),
        .est_valid        (part_est_valid[1]),
        .est_data         (part_est_data[37*1 +: 37]),
        .coef_valid       (part_coef_valid[1]),
        .coef_addr        (part_coef_addr[5*1 +: 5]),
        .coef_data        (part_coef_data[10*1 +: 10]),
        .bank_drain_valid (part_bank_valid[1]),
        .bank_drain_id    (part_bank_id[1])
    );

    ppc_partition #(
        .W (W)
    ) u_part2 (
        .core_clk         (core_clk),
        .core_rst_n       (partition_reset_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[4*2 +: 4]),
        .scan_out         (scan_out[4*2 +: 4]),
        .in_valid         (part_in_valid[2]),
        .in_ready         (part_in_ready[2]),
        .in_data          (part_in_data[67*2 +: 67]),
        .load_valid       (part_load_valid[2]),
        .load_ready       (part_load_ready[2]),
        .load_data        (part_load_data[137*2 +: 137]),
        .drain_valid      (part_drain_valid[2]),
        .drain_ready      (part_drain_ready[2]),
        .drain_data       (part_drain_data[128*2 +: 128]),
        .call_valid       (part_call_valid[2]),
        .call_data        (part_call_data[33*2 +: 33]),
        .est_valid        (part_est_valid[2]),
        .est_data         (part_est_data[37*2 +: 37]),
        .coef_valid       (part_coef_valid[2]),
        .coef_addr        (part_coef_addr[5*2 +: 5]),
        .coef_data        (part_coef_data[10*2 +: 10]),
        .bank_drain_valid (part_bank_valid[2]),
        .bank_drain_id    (part_bank_id[2])
    );

    ppc_partition #(
        .W (W)
    ) u_part3 (
        .core_clk         (core_clk),
        .core_rst_n       (partition_reset_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[4*3 +: 4]),
        .scan_out         (scan_out[4*3 +: 4]),
        .in_valid         (part_in_valid[3]),
        .in_ready         (part_in_ready[3]),
        .in_data          (part_in_data[67*3 +: 67]),
        .load_valid       (part_load_valid[3]),
        .load_ready       (part_load_ready[3]),
        .load_data        (part_load_data[137*3 +: 137]),
        .drain_valid      (part_drain_valid[3]),
        .drain_ready      (part_drain_ready[3]),
        .drain_data       (part_drain_data[128*3 +: 128]),
        .call_valid       (part_call_valid[3]),
        .call_data        (part_call_data[33*3 +: 33]),
        .est_valid        (part_est_valid[3]),
        .est_data         (part_est_data[37*3 +: 37]),
        .coef_valid       (part_coef_valid[3]),
        .coef_addr        (part_coef_addr[5*3 +: 5]),
        .coef_data        (part_coef_data[10*3 +: 10]),
        .bank_drain_valid (part_bank_valid[3]),
        .bank_drain_id    (part_bank_id[3])
    );

    // SCAN
    // The top's own chains are stitched after placement, so their outputs are low here.
    assign scan_out[26:16] = 11'd0;

    wire unused_scan = ^scan_in[26:16];

endmodule
