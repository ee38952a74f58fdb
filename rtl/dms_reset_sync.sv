// ----------------------------------------------------------------------
// dms_reset_sync.sv    Reset synchronizer, synchronous entry and exit
// ----------------------------------------------------------------------

module dms_reset_sync (
    input  logic clk,
    input  logic rst_pin_n,
    output logic rst_sync_n
);

    logic meta;

    // The scan flip-flops have no asynchronous reset, so the pin is
    // sampled like any other asynchronous input.
    always_ff @(posedge clk) begin
        meta <= rst_pin_n;
    end

    always_ff @(posedge clk) begin
        rst_sync_n <= meta;
    end

endmodule
