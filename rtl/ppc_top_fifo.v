// Ring buffer behind a link receive register.
module ppc_top_fifo #(
    parameter WIDTH        = 32,
    parameter DEPTH        = 6,
    parameter POINTER_BITS = 3,
    parameter COUNT_BITS   = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output reg  [COUNT_BITS-1:0] count
);

    localparam integer            LAST_ENTRY = DEPTH - 1;
    localparam integer            SLOTS      = 1 << POINTER_BITS;
    localparam [POINTER_BITS-1:0] LAST       = LAST_ENTRY[POINTER_BITS-1:0];
    localparam [COUNT_BITS-1:0]   ONE        = 1;
    localparam [COUNT_BITS-1:0]   FULL       = DEPTH;

    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;

    // POINTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            count         <= {COUNT_BITS{1'b0}};
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            end
            if (push & ~pop) begin
                count <= count + ONE;
            end else if (pop & ~push) begin
                count <= count - ONE;
            end
        end
    end

    // STORAGE
    // Each entry has its own clock gate, which replaces a load mux on every bit.
    wire [WIDTH*SLOTS-1:0] stored;

    genvar n;
    generate
        for (n = 0; n < SLOTS; n = n + 1) begin : gen_entry
            if (n < DEPTH) begin : gen_used
                localparam [POINTER_BITS-1:0] SLOT = n;
                wire            entry_clk;
                reg [WIDTH-1:0] word;

                ppc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (push & (write_pointer == SLOT)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= push_data;
                end

                assign stored[WIDTH*n +: WIDTH] = word;
            end else begin : gen_unused
                assign stored[WIDTH*n +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

    assign head = stored[WIDTH*read_pointer +: WIDTH];

    // OVERFLOW CHECK
    // Simulation only: a push into a full FIFO would overwrite its oldest entry.
`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && push && !pop && count == FULL) begin
            $error("%m: push into a full FIFO of %0d entries", DEPTH);
        end
    end
`endif

endmodule
