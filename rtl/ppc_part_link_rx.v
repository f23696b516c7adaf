// Receiving end of a link from the top: pin registers, skid FIFO and registered ready.
module ppc_part_link_rx #(
    parameter         WIDTH      = 67,
    parameter         KEY_LSB    = 50,
    parameter [8:0]   PROBE_MASK = 9'h1FF
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    // PINS
    input  wire             pin_valid,
    input  wire [WIDTH-1:0] pin_data,
    output reg              ready,

    // HEAD
    input  wire             pop,
    output wire [WIDTH-1:0] head_data,
    output wire             next_valid,    // head of the next cycle, if nothing is popped now
    output wire [8:0]       next_key,

    // PROBE
    input  wire [8:0]       probe_key,
    output wire             probe_hit      // an entry left after this cycle matches
);

    localparam DEPTH = 6;

    reg                    valid_q;
    reg  [WIDTH-1:0]       data_q;
    wire [WIDTH*DEPTH-1:0] entries;
    wire [DEPTH-1:0]       entry_valid;
    reg  [2:0]             write_ptr;
    reg  [2:0]             read_ptr;
    reg  [2:0]             count;

    // The sender's ready rule keeps a full FIFO from receiving; an item beyond it is dropped.
    wire empty = (count == 3'd0);
    wire push  = valid_q & (count != DEPTH[2:0]);
    wire take  = pop & ~empty;

    wire [2:0] count_next = count + {2'b00, push} - {2'b00, take};

    assign next_valid = ~empty | valid_q;
    assign next_key   = empty ? data_q[KEY_LSB +: 9] : head_data[KEY_LSB +: 9];

    // PIN REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= pin_valid;
        end
    end

    always @(posedge clk) begin
        data_q <= pin_data;
    end

    // FIFO STORE
    // Each entry is clocked only when it is written, which saves a hold multiplexer per bit.
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_store
            localparam [2:0] SLOT = i;
            wire            entry_clk;
            reg [WIDTH-1:0] value;

            ppc_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_ptr == SLOT)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= data_q;
            end

            assign entries[WIDTH*i +: WIDTH] = value;
        end
    endgenerate

    // POINTERS AND READY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            count     <= 3'd0;
            ready     <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= (write_ptr == DEPTH[2:0] - 3'd1) ? 3'd0 : write_ptr + 3'd1;
            end
            if (take) begin
                read_ptr <= (read_ptr == DEPTH[2:0] - 3'd1) ? 3'd0 : read_ptr + 3'd1;
            end
            count <= count_next;
            ready <= (count_next < 3'd2);
        end
    end

    // HEAD
    wire [WIDTH*DEPTH-1:0] head_terms;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_head
            localparam [2:0] SLOT = i;
            wire [WIDTH-1:0] term = entries[WIDTH*i +: WIDTH] & {WIDTH{read_ptr == SLOT}};

            if (i == 0) begin : g_first
                assign head_terms[0 +: WIDTH] = term;
            end else begin : g_next
                assign head_terms[WIDTH*i +: WIDTH] = head_terms[WIDTH*(i-1) +: WIDTH] | term;
            end
        end
    endgenerate

    assign head_data = head_terms[WIDTH*(DEPTH-1) +: WIDTH];

    // ENTRY FLAGS
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [2:0] SLOT = i;
            reg filled;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    filled <= 1'b0;
                end else if (push && write_ptr == SLOT) begin
                    filled <= 1'b1;
                end else if (take && read_ptr == SLOT) begin
                    filled <= 1'b0;
                end
            end

            assign entry_valid[i] = filled;
        end
    endgenerate

    // PROBE
    wire [DEPTH-1:0] entry_hit;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_probe
            localparam [2:0] SLOT = i;
            wire leaving = take & (read_ptr == SLOT);
            wire match   = (((entries[WIDTH*i+KEY_LSB +: 9]) ^ probe_key) & PROBE_MASK) == 9'd0;

            assign entry_hit[i] = entry_valid[i] & ~leaving & match;
        end
    endgenerate

    wire pin_hit = valid_q & ((((data_q[KEY_LSB +: 9]) ^ probe_key) & PROBE_MASK) == 9'd0);

    assign probe_hit = (|entry_hit) | pin_hit;

endmodule
