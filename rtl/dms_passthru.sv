// ----------------------------------------------------------------------
// dms_passthru.sv    Two-stage pass-through bus
// ----------------------------------------------------------------------

module dms_passthru (
    input  logic         core_clk,
    input  logic         scan_en,
    input  logic         pt_in_valid,
    input  logic [255:0] pt_in_data,
    output logic         pt_out_valid,
    output logic [255:0] pt_out_data
);

    localparam int SLICES = 4;

    logic              stage1_valid;
    logic              stage2_valid;
    logic [SLICES-1:0] stage1_clk;
    logic [SLICES-1:0] stage2_clk;

    // ------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------

    // No reset here, so pt_out_valid follows pt_in_valid through a core
    // reset and no beat is dropped.
    always_ff @(posedge core_clk) begin
        stage1_valid <= pt_in_valid;
        stage2_valid <= stage1_valid;
    end

    assign pt_out_valid = stage2_valid;

    // ------------------------------------------------------------------
    // Data pipeline, one clock gate per 64-bit slice and stage
    // ------------------------------------------------------------------

    for (genvar s = 0; s < SLICES; s++) begin : gen_slice

        logic [63:0] stage1_data;
        logic [63:0] stage2_data;

        dms_clock_gate u_stage1_gate (
            .clk         (core_clk),
            .enable      (pt_in_valid),
            .test_enable (scan_en),
            .gated_clk   (stage1_clk[s])
        );

        always_ff @(posedge stage1_clk[s]) begin
            stage1_data <= pt_in_data[64*s +: 64];
        end

        dms_clock_gate u_stage2_gate (
            .clk         (core_clk),
            .enable      (stage1_valid),
            .test_enable (scan_en),
            .gated_clk   (stage2_clk[s])
        );

        always_ff @(posedge stage2_clk[s]) begin
            stage2_data <= stage1_data;
        end

        assign pt_out_data[64*s +: 64] = stage2_data;

    end

endmodule
