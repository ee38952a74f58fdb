// ----------------------------------------------------------------------
// dms_seq.sv    Phase sequencer and tile control word
// ----------------------------------------------------------------------

module dms_seq (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // window builder
    input  logic         window_ready,
    input  logic [10:0]  group_row,
    input  logic [10:0]  group_column,
    input  logic [3:0]   group_phase,
    input  logic         group_first,
    input  logic         group_last,
    input  logic [4:0]   group_shift1,
    input  logic [4:0]   group_shift2,
    input  logic [4:0]   group_shift3,
    input  logic [2:0]   group_res_gain,
    output logic         window_take,
    output logic         stream_slot,
    output logic [3:0]   stream_step,

    // weight banks
    output logic         bank_read,
    output logic         bank_pair,
    output logic [7:0]   bank_address,
    output logic         access_valid,
    output logic         weight_load,
    output logic         weight_pair,

    // register-port weight access
    input  logic         wgt_acc_req,
    input  logic         wgt_acc_we,
    input  logic         wgt_acc_pair,
    input  logic [7:0]   wgt_acc_word,
    output logic         wgt_acc_done,

    // collector
    input  logic         collect_free,
    output logic         capture,
    output logic [10:0]  capture_row,
    output logic [10:0]  capture_col,

    // tiles
    output logic         ctl_valid,
    output logic [1:0]   ctl_layer,
    output logic [3:0]   ctl_step,
    output logic         ctl_first,
    output logic         ctl_last,
    output logic [4:0]   set_shift1,
    output logic [4:0]   set_shift2,
    output logic [4:0]   set_shift3,
    output logic [2:0]   set_res_gain
);

    // ==================================================================
    // Period state
    // ==================================================================

    logic [4:0]  slot;
    logic        current_group;
    logic [3:0]  current_phase;
    logic [10:0] current_row;
    logic [10:0] current_column;
    logic        current_last;
    logic        previous_group;
    logic [3:0]  previous_phase;
    logic [10:0] previous_row;
    logic [10:0] previous_column;
    logic        flush_pending;
    logic        access_busy;
    logic        capture_busy;

    logic        grant_access;
    logic        slot_ready;
    logic        advance;
    logic        period_start;
    logic        take;
    logic        group_here;
    logic        layer_one;
    logic        layer_three;
    logic        slot_valid;
    logic [3:0]  slot_phase;
    logic [4:0]  slot_word;
    logic [1:0]  slot_layer;
    logic [3:0]  slot_step;
    logic        slot_first;
    logic        slot_last;
    logic        capture_issue;
    logic        group_clk;
    logic        previous_clk;

    assign grant_access = wgt_acc_req && !access_busy;

    // Layer 3 starts only when the collector can take its results
    always_comb begin
        if (slot == 5'd0)
            slot_ready = flush_pending || window_ready;
        else if (slot == 5'd16 && previous_group)
            slot_ready = collect_free && !capture_busy;
        else
            slot_ready = 1'b1;
    end

    assign advance = !grant_access && slot_ready;
    assign period_start = advance && slot == 5'd0;
    assign take = period_start && !flush_pending;

    assign group_here = (slot == 5'd0) ? !flush_pending : current_group;
    assign layer_one = !slot[4];
    assign layer_three = slot[4] && !slot[3];

    assign slot_valid = layer_three ? previous_group : group_here;

    always_comb begin
        if (layer_three)
            slot_phase = previous_phase;
        else if (slot == 5'd0)
            slot_phase = group_phase;
        else
            slot_phase = current_phase;
    end

    // slots 16-23 read words 24-31, slots 24-31 read words 16-23
    assign slot_word = {slot[4], slot[4] ^ slot[3], slot[2:0]};

    always_comb begin
        if (layer_one) begin
            slot_layer = 2'd1;
            slot_step  = slot[3:0];
            slot_first = slot[3:0] == 4'd0;
            slot_last  = slot[3:0] == 4'd15;
        end else begin
            slot_layer = layer_three ? 2'd3 : 2'd2;
            slot_step  = {1'b0, slot[2:0]};
            slot_first = slot[2:0] == 3'd0;
            slot_last  = slot[2:0] == 3'd7;
        end
    end

    assign capture_issue = advance && layer_three && previous_group && slot_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot           <= 5'd0;
            current_group  <= 1'b0;
            previous_group <= 1'b0;
            flush_pending  <= 1'b0;
        end else if (advance) begin
            slot <= slot + 5'd1;
            if (period_start)
                current_group <= !flush_pending;
            if (period_start)
                flush_pending <= 1'b0;
            if (slot == 5'd31) begin
                previous_group <= current_group;
                flush_pending  <= current_group && current_last;
            end
        end
    end

    dms_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
        current_phase  <= group_phase;
        current_row    <= group_row;
        current_column <= group_column;
        current_last   <= group_last;
    end

    dms_clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (advance && slot == 5'd31),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
        previous_phase  <= current_phase;
        previous_row    <= current_row;
        previous_column <= current_column;
    end

    // ==================================================================
    // Slot pipeline
    // ==================================================================

    logic       issue_valid;
    logic [1:0] issue_layer;
    logic [3:0] issue_step;
    logic       issue_first;
    logic       issue_last;
    logic       issue_stream;
    logic       issue_frame;
    logic       issue_capture;
    logic       issue_load;
    logic       issue_access;
    logic       issue_pair;
    logic [7:0] issue_address;
    logic       drive_load;
    logic       drive_valid;
    logic [1:0] drive_layer;
    logic [3:0] drive_step;
    logic       drive_first;
    logic       drive_last;
    logic       drive_frame;
    logic       drive_capture;
    logic       weight_access;
    logic       tile_capture;
    logic [5:0] capture_delay;
    logic       capture_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_stream  <= 1'b0;
            issue_frame   <= 1'b0;
            issue_capture <= 1'b0;
            issue_load    <= 1'b0;
            issue_access  <= 1'b0;
            window_take   <= 1'b0;
        end else begin
            issue_valid   <= advance && slot_valid;
            issue_stream  <= advance && slot_valid && layer_one;
            issue_frame   <= take && group_first;
            issue_capture <= capture_issue;
            issue_load    <= (grant_access && !wgt_acc_we) || (advance && slot_valid);
            issue_access  <= grant_access;
            window_take   <= take;
        end
    end

    always_ff @(posedge clk) begin
        issue_layer <= slot_layer;
        issue_step  <= slot_step;
        issue_first <= slot_first;
        issue_last  <= slot_last;
        if (grant_access) begin
            issue_pair    <= wgt_acc_pair;
            issue_address <= wgt_acc_word;
        end else begin
            issue_pair    <= slot_phase[3];
            issue_address <= {slot_phase[2:0], slot_word};
        end
    end

    // The tile takes the weight word one cycle after its control word, so
    // the bank read runs with the drive stage, one cycle behind the issue.
    always_ff @(posedge clk) begin
        if (!rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= issue_access;
    end

    always_ff @(posedge clk) begin
        bank_pair    <= issue_pair;
        bank_address <= issue_address;
    end

    // drive stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drive_valid   <= 1'b0;
            drive_frame   <= 1'b0;
            drive_capture <= 1'b0;
            drive_load    <= 1'b0;
            weight_load   <= 1'b0;
        end else begin
            drive_valid   <= issue_valid;
            drive_frame   <= issue_frame;
            drive_capture <= issue_capture;
            drive_load    <= issue_load;
            weight_load   <= drive_load;
        end
    end

    always_ff @(posedge clk) begin
        drive_layer <= issue_layer;
        drive_step  <= issue_step;
        drive_first <= issue_first;
        drive_last  <= issue_last;
        weight_pair <= bank_pair;
    end

    assign bank_read = drive_valid;
    assign stream_slot = issue_stream;
    assign stream_step = issue_step;

    // ==================================================================
    // Tile control word and settings
    // ==================================================================

    logic        settings_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctl_valid <= 1'b0;
            ctl_layer <= 2'd0;
            ctl_step  <= 4'd0;
            ctl_first <= 1'b0;
            ctl_last  <= 1'b0;
        end else begin
            ctl_valid <= drive_valid;
            ctl_layer <= drive_layer;
            ctl_step  <= drive_step;
            ctl_first <= drive_first;
            ctl_last  <= drive_last;
        end
    end

    dms_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (drive_frame || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    // The window builder's copy changes only at the next frame start, which
    // lies rows behind this frame's first group, so it is taken directly.
    always_ff @(posedge settings_clk) begin
        if (!rst_n) begin
            set_shift1   <= 5'd8;
            set_shift2   <= 5'd8;
            set_shift3   <= 5'd6;
            set_res_gain <= 3'd4;
        end else begin
            set_shift1   <= group_shift1;
            set_shift2   <= group_shift2;
            set_shift3   <= group_shift3;
            set_res_gain <= group_res_gain;
        end
    end

    // ==================================================================
    // Register-port access and capture
    // ==================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight_access <= 1'b0;
            wgt_acc_done  <= 1'b0;
            access_busy   <= 1'b0;
        end else begin
            weight_access <= access_valid;
            wgt_acc_done  <= weight_access;
            if (grant_access)
                access_busy  <= 1'b1;
            else if (wgt_acc_done)
                access_busy  <= 1'b0;
        end
    end

    // res_data changes six edges after the tile samples the last layer-3
    // slot, which is one edge after ctl_last leaves this block.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_capture  <= 1'b0;
            capture_delay <= 6'd0;
            capture       <= 1'b0;
        end else begin
            tile_capture  <= drive_capture;
            capture_delay <= {capture_delay[4:0], tile_capture};
            capture       <= capture_delay[5];
        end
    end

    assign capture_busy = issue_capture || drive_capture || tile_capture || capture_delay != 6'd0 || capture;

    dms_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_issue),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_row <= previous_row;
        capture_col <= previous_column;
    end

endmodule
