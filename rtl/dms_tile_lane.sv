// ----------------------------------------------------------------------
// dms_tile_lane.sv    One MAC lane of the tile
// ----------------------------------------------------------------------

module dms_tile_lane (
    input  logic               operand_clk,
    input  logic        [8:0]  operand_next,
    input  logic               product_clk,
    input  logic signed [7:0]  weight,
    input  logic               accum_clk,
    input  logic               accum_first,
    output logic signed [23:0] accum
);

    logic signed [8:0]  operand;
    logic signed [15:0] product;
    logic signed [23:0] product_wide;

    // ------------------------------------------------------------------
    // Operand register
    // ------------------------------------------------------------------

    always_ff @(posedge operand_clk) begin
        operand <= operand_next;
    end

    // ------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------

    // Operands stay within -128..255 and -128..127, so every product
    // fits in 16 bits and the top bit of a 9 x 8 product is not kept.
    always_ff @(posedge product_clk) begin
        product <= 16'(operand) * 16'(weight);
    end

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    assign product_wide = 24'(product);

    always_ff @(posedge accum_clk) begin
        if (accum_first)
            accum <= product_wide;
        else
            accum <= accum + product_wide;
    end

endmodule
