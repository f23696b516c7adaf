// Signed 12 x 12 multiplier for one estimator product.
module ppc_top_product (
    input  wire        clk,
    input  wire        valid,
    input  wire [11:0] left,
    input  wire [11:0] right,
    output reg  [23:0] product   // zero when the sample was not valid
);

    wire signed [11:0] left_signed  = left;
    wire signed [11:0] right_signed = right;
    wire signed [23:0] full         = left_signed * right_signed;

    always @(posedge clk) begin
        product <= valid ? full : 24'd0;
    end

endmodule
