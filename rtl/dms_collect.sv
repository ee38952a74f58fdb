// ----------------------------------------------------------------------
// dms_collect.sv    Output collector for the eight tile results
// ----------------------------------------------------------------------

module dms_collect (
    input  logic          core_clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic [1535:0] res_data,
    input  logic          capture,
    input  logic [10:0]   capture_row,
    input  logic [10:0]   capture_col,
    output logic          collect_free,
    output logic          band_valid,
    input  logic          band_ready,
    output logic [191:0]  band_data,
    output logic [10:0]   band_row,
    output logic [10:0]   band_col
);

    localparam int PIXELS = 8;

    logic [191:0]      pixel_word [PIXELS];
    logic [PIXELS-1:0] pixel_clk;
    logic [10:0]       group_row;
    logic [10:0]       group_col;
    logic              group_clk;
    logic              pending;
    logic [2:0]        index;
    logic              beat_load;
    logic              beat_taken;
    logic              last_beat;
    logic              pending_next;
    logic              valid_next;
    logic              output_clk;

    // ------------------------------------------------------------------
    // Group capture
    // ------------------------------------------------------------------

    for (genvar p = 0; p < PIXELS; p++) begin : gen_pixel

        logic [191:0] pixel;

        dms_clock_gate u_pixel_gate (
            .clk         (core_clk),
            .enable      (capture),
            .test_enable (scan_en),
            .gated_clk   (pixel_clk[p])
        );

        always_ff @(posedge pixel_clk[p]) begin
            pixel <= res_data[192*p +: 192];
        end

        assign pixel_word[p] = pixel;

    end

    dms_clock_gate u_group_gate (
        .clk         (core_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group_row <= capture_row;
        group_col <= capture_col;
    end

    // ------------------------------------------------------------------
    // Beat sequencing
    // ------------------------------------------------------------------

    assign beat_taken   = band_valid & band_ready;
    assign beat_load    = pending & (~band_valid | band_ready);
    assign last_beat    = (index == 3'(PIXELS - 1));
    assign pending_next = capture | (pending & ~(beat_load & last_beat));
    assign valid_next   = beat_load | (band_valid & ~beat_taken);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            pending      <= 1'b0;
            index        <= 3'd0;
            band_valid   <= 1'b0;
            collect_free <= 1'b1;
        end else begin
            pending      <= pending_next;
            band_valid   <= valid_next;
            collect_free <= ~pending_next & ~valid_next;
            if (capture)
                index <= 3'd0;
            else if (beat_load)
                index <= index + 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    dms_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        band_data <= pixel_word[index];
        band_row  <= group_row;
        band_col  <= group_col + {6'd0, index, 2'b00};
    end

endmodule
