// ----------------------------------------------------------------------
// dms_tile_lane.sv    One MAC lane of the tile
// ----------------------------------------------------------------------

module dms_tile_lane (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               operand_enable,
    input  logic        [8:0]  operand_next,
    input  logic               product_enable,
    input  logic signed [7:0]  weight,
    input  logic               accum_enable,
    input  logic               accum_first,
    output logic signed [23:0] accum
);

    logic               operand_clk;
    logic signed [8:0]  operand;
    logic               product_clk;
    logic               accum_clk;
    logic signed [15:0] product_next;
    logic signed [15:0] product;
    logic signed [23:0] product_wide;

    // ------------------------------------------------------------------
    // Operand register
    // ------------------------------------------------------------------

    dms_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_enable),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand <= operand_next;
    end

    // ------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------

    dms_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    // Operands stay within -128..255 and -128..127, so every product
    // fits in 16 bits and the top bit of a 9 x 8 product is not kept.
    assign product_next = 16'(operand) * 16'(weight);

    always_ff @(posedge product_clk) begin
        product <= product_next;
    end

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    dms_clock_gate u_accum_gate (
        .clk         (clk),
        .enable      (accum_enable),
        .test_enable (scan_en),
        .gated_clk   (accum_clk)
    );

    assign product_wide = 24'(product);

    always_ff @(posedge accum_clk) begin
        if (accum_first)
            accum <= product_wide;
        else
            accum <= accum + product_wide;
    end

endmodule
