// ----------------------------------------------------------------------
// dms_sync.sv    Two-flop level synchronizer
// ----------------------------------------------------------------------

module dms_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic meta;

    // First stage carries no reset, so nothing but the foreign signal
    // reaches its input.
    always_ff @(posedge clk) begin
        meta <= d;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            q <= 1'b0;
        else
            q <= meta;
    end

endmodule
