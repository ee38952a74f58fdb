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
    // verilator lint_off UNUSEDSIGNAL
    input  logic [10:0]   capture_col,
    // verilator lint_on UNUSEDSIGNAL
    output logic          collect_free,
    output logic          band_valid,
    input  logic          band_ready,
    output logic [191:0]  band_data,
    output logic [10:0]   band_row,
    output logic [10:0]   band_col
);

    localparam int PIXELS = 8;

    logic [2:0]        index;
    logic              pending;
    logic              beat_load;
    logic              beat_taken;
    logic              last_beat;
    logic              pending_next;
    logic              valid_next;
    logic              output_clk;

    // ------------------------------------------------------------------
    // Beat sequencing
    // ------------------------------------------------------------------

    // The beats are read straight from the tiles' res_data. A tile changes
    // res_data only after a layer 3 that the sequencer issues with
    // collect_free high, so res_data and capture_row/capture_col hold
    // until the last beat of the group has been taken.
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

    // A group starts at a column with bits 4:2 clear, so pixel i is at
    // that column with i in bits 4:2.
    always_ff @(posedge output_clk) begin
        logic [191:0] pixel;
        pixel = 192'd0;
        for (int p = 0; p < PIXELS; p++) begin
            if (index == 3'(p))
                pixel = pixel | res_data[192*p +: 192];
        end
        band_data <= pixel;
        band_row  <= capture_row;
        band_col  <= {capture_col[10:5], index, capture_col[1:0]};
    end

endmodule
