// ----------------------------------------------------------------------
// dms_weights.sv    Weight banks and the broadcast weight register
// ----------------------------------------------------------------------

module dms_weights (
    input  logic         clk,
    input  logic         scan_en,

    // sequencer reads and register-port access
    input  logic         bank_read,
    input  logic         bank_pair,
    input  logic [7:0]   bank_address,
    input  logic         access_valid,
    input  logic         weight_load,
    input  logic         weight_pair,

    input  logic         wgt_acc_we,
    input  logic [1:0]   wgt_acc_bank,
    input  logic [127:0] wgt_acc_wdata,
    output logic [127:0] wgt_acc_rdata,

    // tiles
    output logic [255:0] wgt_data
);

    // ==================================================================
    // Banks
    // ==================================================================

    logic [127:0] bank_data [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic pair_select;
        logic access_select;
        logic write_here;

        // A register read fetches the whole pair, a write only its bank
        assign pair_select = bank_pair == 1'(b / 2);
        assign write_here = access_valid && wgt_acc_we && wgt_acc_bank == 2'(b);
        assign access_select = access_valid && !wgt_acc_we && pair_select;

        dms_sram_256x128 u_sram (
            .clk   (clk),
            .ce    ((bank_read && pair_select) || access_select || write_here),
            .we    (write_here),
            .addr  (bank_address),
            .wdata (wgt_acc_wdata),
            .rdata (bank_data[b])
        );
    end

    // ==================================================================
    // Weight register
    // ==================================================================

    logic weight_clk;

    dms_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (weight_load),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    // Only the pair multiplexer stands between the SRAM outputs and this
    // register, because the SRAM clock-to-output takes 218 ps.
    always_ff @(posedge weight_clk) begin
        if (weight_pair)
            wgt_data <= {bank_data[3], bank_data[2]};
        else
            wgt_data <= {bank_data[1], bank_data[0]};
    end

    assign wgt_acc_rdata = wgt_acc_bank[0] ? wgt_data[255:128] : wgt_data[127:0];

endmodule
