// ----------------------------------------------------------------------
// dms_tile.sv    CNN tile with 32 MAC lanes
// ----------------------------------------------------------------------

module dms_tile #(
    parameter int LANES = 32
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic [255:0] wgt_data,
    input  logic         ctl_valid,
    input  logic [1:0]   ctl_layer,
    input  logic [3:0]   ctl_step,
    input  logic         ctl_first,
    input  logic         ctl_last,
    input  logic [15:0]  win_data,
    input  logic [4:0]   set_shift1,
    input  logic [4:0]   set_shift2,
    input  logic [4:0]   set_shift3,
    input  logic [2:0]   set_res_gain,
    output logic [191:0] res_data,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [1:0]   scan_out
);

    localparam int NEURONS       = LANES / 2;
    localparam int WEIGHT_GROUPS = LANES / 8;

    // The 256-bit weight word and the 32-slot schedule fix the lane count.
    if (LANES != 32) begin : g_lanes_check
        $error("dms_tile: LANES is %0d, but must be 32", LANES);
    end

    // Chains are stitched after placement.
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------
    // Edge registers
    // ------------------------------------------------------------------

    logic         reset_n;
    logic         in_valid;
    logic         slot_valid;
    logic         slot_clk;
    logic [1:0]   in_layer;
    logic [3:0]   in_step;
    logic         in_first;
    logic         in_last;
    logic [15:0]  in_win;
    logic [4:0]   in_shift1;
    logic [4:0]   in_shift2;
    logic [4:0]   in_shift3;
    logic [2:0]   in_gain;

    always_ff @(posedge core_clk) begin
        reset_n <= rst_n;
    end

    // The reset is applied one stage later, together with its own edge
    // register, so a slot is taken exactly when rst_n and ctl_valid are
    // both high at the same edge.
    always_ff @(posedge core_clk) begin
        in_valid <= ctl_valid;
    end

    assign slot_valid = in_valid & reset_n;

    dms_clock_gate u_slot_gate (
        .clk         (core_clk),
        .enable      (ctl_valid),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        in_layer <= ctl_layer;
        in_step  <= ctl_step;
        in_first <= ctl_first;
        in_last  <= ctl_last;
        in_win   <= win_data;
    end

    always_ff @(posedge core_clk) begin
        in_shift1 <= set_shift1;
        in_shift2 <= set_shift2;
        in_shift3 <= set_shift3;
        in_gain   <= set_res_gain;
    end

    // ------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------

    logic [15:0][7:0] hidden1;
    logic [15:0][7:0] hidden2;
    logic             signed_even;
    logic             signed_odd;
    logic [8:0]       window_even;
    logic [8:0]       window_odd;
    logic [7:0]       hidden_even;
    logic [7:0]       hidden_odd;
    logic [8:0]       operand_even;
    logic [8:0]       operand_odd;
    logic [17:0]      operand_pair;

    // Inputs 29 to 31 are the signed guidance differences.
    assign signed_even = (in_step == 4'd15);
    assign signed_odd  = (in_step[3:1] == 3'b111);

    assign window_even = {in_win[7] & signed_even, in_win[7:0]};
    assign window_odd  = {in_win[15] & signed_odd, in_win[15:8]};

    assign hidden_even = (in_layer == 2'd2) ? hidden1[{in_step[2:0], 1'b0}] : hidden2[{in_step[2:0], 1'b0}];
    assign hidden_odd  = (in_layer == 2'd2) ? hidden1[{in_step[2:0], 1'b1}] : hidden2[{in_step[2:0], 1'b1}];

    assign operand_even = (in_layer == 2'd1) ? window_even : {1'b0, hidden_even};
    assign operand_odd  = (in_layer == 2'd1) ? window_odd : {1'b0, hidden_odd};

    assign operand_pair = {operand_odd, operand_even};

    // ------------------------------------------------------------------
    // Weight register and operand stage control
    // ------------------------------------------------------------------

    logic         operand_valid;
    logic         operand_first;
    logic         operand_last;
    logic [1:0]   operand_layer;
    logic [255:0] weight;

    always_ff @(posedge core_clk) begin
        if (!reset_n)
            operand_valid <= 1'b0;
        else
            operand_valid <= in_valid;
    end

    always_ff @(posedge core_clk) begin
        operand_first <= in_first;
        operand_last  <= in_last;
        operand_layer <= in_layer;
    end

    // The weight word of a slot arrives one cycle after its control word,
    // so its edge register is enabled by the registered ctl_valid.
    for (genvar g = 0; g < WEIGHT_GROUPS; g++) begin : g_weight
        logic        weight_clk;
        logic [63:0] weight_word;

        dms_clock_gate u_weight_gate (
            .clk         (core_clk),
            .enable      (in_valid),
            .test_enable (scan_en),
            .gated_clk   (weight_clk)
        );

        always_ff @(posedge weight_clk) begin
            weight_word <= wgt_data[64*g +: 64];
        end

        assign weight[64*g +: 64] = weight_word;
    end

    // ------------------------------------------------------------------
    // MAC lanes
    // ------------------------------------------------------------------

    logic                      mul_valid;
    logic                      mul_first;
    logic                      mul_last;
    logic [1:0]                mul_layer;
    logic [24*LANES-1:0]       accum;

    always_ff @(posedge core_clk) begin
        if (!reset_n)
            mul_valid <= 1'b0;
        else
            mul_valid <= operand_valid;
    end

    always_ff @(posedge core_clk) begin
        mul_first <= operand_first;
        mul_last  <= operand_last;
        mul_layer <= operand_layer;
    end

    // Lanes 0 to 15 take the even input of a step, lanes 16 to 31 the odd
    // one. Every lane registers its own copy of the operand, so that the
    // multipliers start from a local register instead of a 16-lane net.
    // One gate per stage serves all 32 lanes, which share its enable.
    logic operand_clk;
    logic product_clk;
    logic accum_clk;

    dms_clock_gate u_operand_gate (
        .clk         (core_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    dms_clock_gate u_product_gate (
        .clk         (core_clk),
        .enable      (operand_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    dms_clock_gate u_accum_gate (
        .clk         (core_clk),
        .enable      (mul_valid),
        .test_enable (scan_en),
        .gated_clk   (accum_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [23:0] lane_accum;

        dms_tile_lane u_lane (
            .operand_clk    (operand_clk),
            .operand_next   (operand_pair[9*(l / NEURONS) +: 9]),
            .product_clk    (product_clk),
            .weight         (weight[8*l +: 8]),
            .accum_clk      (accum_clk),
            .accum_first    (mul_first),
            .accum          (lane_accum)
        );

        assign accum[24*l +: 24] = lane_accum;
    end

    // ------------------------------------------------------------------
    // Layer end control
    // ------------------------------------------------------------------

    logic       accum_done;
    logic [1:0] accum_layer;
    logic       scale_valid;
    logic [1:0] scale_layer;
    logic       level_valid;
    logic [1:0] level_layer;

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            accum_done  <= 1'b0;
            scale_valid <= 1'b0;
            level_valid <= 1'b0;
        end else begin
            accum_done  <= mul_valid & mul_last;
            scale_valid <= accum_done;
            level_valid <= scale_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        accum_layer <= mul_layer;
        scale_layer <= accum_layer;
        level_layer <= scale_layer;
    end

    // ------------------------------------------------------------------
    // Guidance residual
    // ------------------------------------------------------------------

    logic       mean_clk;
    logic       mean_enable;
    logic [9:0] mean_base;
    logic [7:0] mean_low;
    logic [7:0] mean_high;
    logic [9:0] mean_next;
    logic [9:0] mean_sum;
    logic       hold_clk;
    logic       hold_enable;
    logic [9:0] mean_hold;
    logic        residual_clk;
    logic [12:0] residual_next;
    logic [12:0] residual;

    // Inputs 25 to 28 are the four sub-window means (steps 12 to 14).
    assign mean_enable = slot_valid & (in_layer == 2'd1) & (in_step[3:2] == 2'b11) & (in_step[1:0] != 2'b11);

    assign mean_base = (in_step[1:0] == 2'd0) ? 10'd0 : mean_sum;
    assign mean_low  = (in_step[1:0] == 2'd0) ? 8'd0 : in_win[7:0];
    assign mean_high = (in_step[1:0] == 2'd2) ? 8'd0 : in_win[15:8];
    assign mean_next = mean_base + {2'd0, mean_low} + {2'd0, mean_high};

    dms_clock_gate u_mean_gate (
        .clk         (core_clk),
        .enable      (mean_enable),
        .test_enable (scan_en),
        .gated_clk   (mean_clk)
    );

    always_ff @(posedge mean_clk) begin
        mean_sum <= mean_next;
    end

    // Layer 3 of group n-1 runs between layer 1 and layer 2 of group n, so
    // the means move to the second buffer only when a layer 2 ends.
    assign hold_enable = slot_valid & (in_layer == 2'd2) & in_last;

    dms_clock_gate u_hold_gate (
        .clk         (core_clk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        mean_hold <= mean_sum;
    end

    always_comb begin
        if (accum_layer == 2'd3)
            residual_next = 13'(mean_hold) * 13'(in_gain);
        else
            residual_next = 13'd0;
    end

    dms_clock_gate u_residual_gate (
        .clk         (core_clk),
        .enable      (accum_done),
        .test_enable (scan_en),
        .gated_clk   (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
        residual <= residual_next;
    end

    // ------------------------------------------------------------------
    // Requantization
    // ------------------------------------------------------------------

    logic [4:0]                shift;
    logic [12*NEURONS-1:0]     level;

    // The layer's shift is chosen one stage early, in the accumulate
    // stage, so that the 16 shifters start from a register.
    always_ff @(posedge core_clk) begin
        case (mul_layer)
            2'd1:    shift <= in_shift1;
            2'd2:    shift <= in_shift2;
            default: shift <= in_shift3;
        endcase
    end

    for (genvar n = 0; n < NEURONS; n++) begin : g_neuron
        logic [11:0] neuron_level;

        dms_tile_neuron u_neuron (
            .clk          (core_clk),
            .scan_en      (scan_en),
            .scale_enable (accum_done),
            .accum_even   (accum[24*n +: 24]),
            .accum_odd    (accum[24*(n + NEURONS) +: 24]),
            .shift        (shift),
            .level_enable (scale_valid),
            .wide         (scale_layer == 2'd3),
            .residual     (residual),
            .level        (neuron_level)
        );

        assign level[12*n +: 12] = neuron_level;
    end

    // ------------------------------------------------------------------
    // Layer outputs
    // ------------------------------------------------------------------

    logic hidden1_clk;
    logic hidden2_clk;
    logic result_clk;

    dms_clock_gate u_hidden1_gate (
        .clk         (core_clk),
        .enable      (level_valid & (level_layer == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (hidden1_clk)
    );

    dms_clock_gate u_hidden2_gate (
        .clk         (core_clk),
        .enable      (level_valid & (level_layer == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (hidden2_clk)
    );

    dms_clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (level_valid & (level_layer == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    for (genvar n = 0; n < NEURONS; n++) begin : g_output
        always_ff @(posedge hidden1_clk) begin
            hidden1[n] <= level[12*n +: 8];
        end

        always_ff @(posedge hidden2_clk) begin
            hidden2[n] <= level[12*n +: 8];
        end

        always_ff @(posedge result_clk) begin
            res_data[12*n +: 12] <= level[12*n +: 12];
        end
    end

endmodule
