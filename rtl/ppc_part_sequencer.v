// Slot wheel of both banks: record reads, write-backs, drain reads and reloads.
module ppc_part_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // SLOTS
    input  wire        slot_ready,     // a slot is at the FIFO head next cycle
    input  wire [8:0]  slot_key,       // its {bank, address}
    input  wire        load_pending,   // a reload of that key is still queued
    output wire [10:0] stage,          // stage[0]: record read in this cycle

    // RELOADS
    input  wire        load_ready,
    input  wire [8:0]  load_key,
    output reg         load_pop,

    // SLOT FIELDS
    input  wire        bank_a,
    input  wire        bank_b,
    input  wire        bank_c,
    input  wire [7:0]  addr_c,

    // DRAINS
    input  wire        bank_drain_valid,
    input  wire        bank_drain_id,
    output wire        drain_bank_probe,   // bank asked about on the intake link
    input  wire        drain_bank_queued,  // a slot of that bank waits on the intake link
    input  wire        drain_free,
    output wire        drain_arrive,

    // MEMORY ACCESS
    output wire        reload_phase,   // phase 3, when a reload is written
    output reg  [1:0]  mem_enable,
    output reg         mem_write,
    output reg  [7:0]  mem_addr,
    output wire        read_bank
);

    // WHEEL
    reg [1:0] phase;

    assign reload_phase = phase[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // SLOT PIPELINE
    reg [10:0] stage_q;

    assign stage = stage_q;

    // DRAIN REQUESTS
    reg       request_q;
    reg       request_bank_q;
    reg [1:0] pending;
    reg       older;
    reg       active;
    reg       drain_bank;
    reg [7:0] drain_ptr;
    reg [2:0] drain_flight;
    reg [2:0] flight_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q      <= 1'b0;
            request_bank_q <= 1'b0;
        end else begin
            request_q      <= bank_drain_valid;
            request_bank_q <= bank_drain_id;
        end
    end

    wire candidate = (pending == 2'b11) ? older : pending[1];

    // A bank is busy while any of its slots is queued or between read and write-back.
    wire pipe_busy = (stage_q[0] & mem_enable[candidate])
                   | ((|stage_q[3:1]) & (bank_a == candidate))
                   | ((|stage_q[7:4]) & (bank_b == candidate))
                   | ((|stage_q[9:8]) & (bank_c == candidate));

    wire start = ~active & (|pending) & ~pipe_busy & ~drain_bank_queued;

    assign drain_bank_probe = candidate;

    // NEXT ACCESS
    wire next_read   = (phase == 2'd3) & slot_ready & ~load_pending;
    wire next_wb     = (phase == 2'd0) & stage_q[8];
    wire next_drain  = (phase == 2'd1) & active & drain_free;
    wire next_reload = (phase == 2'd2) & load_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q    <= 11'd0;
            load_pop   <= 1'b0;
            mem_enable <= 2'b00;
            mem_write  <= 1'b0;
            mem_addr   <= 8'd0;
        end else begin
            stage_q  <= {stage_q[9:0], next_read};
            load_pop <= next_reload;

            case (phase)
                2'd3: begin
                    mem_enable <= {next_read & slot_key[8], next_read & ~slot_key[8]};
                    mem_write  <= 1'b0;
                    mem_addr   <= slot_key[7:0];
                end
                2'd0: begin
                    mem_enable <= {next_wb & bank_c, next_wb & ~bank_c};
                    mem_write  <= 1'b1;
                    mem_addr   <= addr_c;
                end
                2'd1: begin
                    mem_enable <= {next_drain & drain_bank, next_drain & ~drain_bank};
                    mem_write  <= 1'b0;
                    mem_addr   <= drain_ptr;
                end
                default: begin
                    mem_enable <= {next_reload & load_key[8], next_reload & ~load_key[8]};
                    mem_write  <= 1'b1;
                    mem_addr   <= load_key[7:0];
                end
            endcase
        end
    end

    // DRAIN STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 2'b00;
            older        <= 1'b0;
            active       <= 1'b0;
            drain_bank   <= 1'b0;
            drain_ptr    <= 8'd0;
            drain_flight <= 3'd0;
            flight_bank  <= 3'd0;
        end else begin
            if (start) begin
                active     <= 1'b1;
                drain_bank <= candidate;
                drain_ptr  <= 8'd0;
            end else if (next_drain) begin
                drain_ptr <= drain_ptr + 8'd1;
                if (drain_ptr == 8'd255) begin
                    active <= 1'b0;
                end
            end

            if (request_q) begin
                pending[request_bank_q] <= 1'b1;
                if (pending[~request_bank_q] == 1'b0 || (start && candidate == ~request_bank_q)) begin
                    older <= request_bank_q;
                end
            end
            if (start && !(request_q && request_bank_q == candidate)) begin
                pending[candidate] <= 1'b0;
            end

            drain_flight <= {drain_flight[1:0], next_drain};
            flight_bank  <= {flight_bank[1:0], drain_bank};
        end
    end

    // The drained record sits in the capture flops two cycles after its read.
    assign drain_arrive = drain_flight[2];

    assign read_bank = stage_q[2] ? bank_a : flight_bank[2];

endmodule
