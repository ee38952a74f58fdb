// ----------------------------------------------------------------------
// dms_tile_neuron.sv    Lane-pair sum, requantization and saturation
// ----------------------------------------------------------------------

module dms_tile_neuron (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               scale_enable,
    input  logic signed [23:0] accum_even,
    input  logic signed [23:0] accum_odd,
    input  logic        [4:0]  shift,
    input  logic               level_enable,
    input  logic               wide,
    input  logic        [12:0] residual,
    output logic        [11:0] level
);

    logic               scale_clk;
    logic               level_clk;
    logic signed [15:0] scaled;
    logic signed [15:0] total;
    logic               overflow_next;
    logic               level_negative;
    logic               level_overflow;
    logic        [11:0] level_low;

    // ------------------------------------------------------------------
    // Lane-pair sum and requantization shift
    // ------------------------------------------------------------------

    dms_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (scale_enable),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
    );

    // No layer sums more than 32 products of magnitude below 2^15, so the
    // pair sum is exact in 22 bits.
    // The sum is shifted by one place less than the layer's shift, and the
    // rounding half is added as a carry in the next stage, which gives
    // (s + 2^(sh-1)) >>> sh for every shift including zero.
    // Clipping to 16 bits changes no result, because a clipped value stays
    // beyond 4095 or below zero even after the largest residual (7140).
    // Sum and shift are computed inside the clocked block, so that
    // simulators evaluate them only at the gated edge.
    always_ff @(posedge scale_clk) begin
        logic signed [21:0] pair_sum;
        logic signed [22:0] shifted;
        logic               in_range;
        pair_sum = 22'(accum_even + accum_odd);
        shifted = $signed({pair_sum, 1'b0}) >>> shift;
        in_range = (shifted[22:15] == {8{shifted[15]}});
        scaled <= in_range ? shifted[15:0] : {shifted[22], {15{~shifted[22]}}};
    end

    // ------------------------------------------------------------------
    // Rounding, residual and range check
    // ------------------------------------------------------------------

    dms_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (level_enable),
        .test_enable (scan_en),
        .gated_clk   (level_clk)
    );

    assign total = 16'($signed(scaled[15:1])) + {3'd0, residual} + {15'd0, scaled[0]};

    assign overflow_next = wide ? |total[14:12] : |total[14:8];

    always_ff @(posedge level_clk) begin
        level_negative <= total[15];
        level_overflow <= overflow_next;
        level_low      <= total[11:0];
    end

    // ------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------

    assign level = level_negative ? 12'd0 : level_low | {12{level_overflow}};

endmodule
