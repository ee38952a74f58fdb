// ----------------------------------------------------------------------
// dms_front.sv    Mosaic input, conversion and line packing
// ----------------------------------------------------------------------

module dms_front (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // mosaic stream
    input  logic        mos_valid,
    output logic        mos_ready,
    input  logic [47:0] mos_data,
    input  logic        mos_sof,
    input  logic        mos_eol,

    // settings registers, FRAME_W below bit 5 ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] frame_w,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [11:0] frame_h,
    input  logic [11:0] black_level,
    input  logic [7:0]  front_gain,
    input  logic [3:0]  front_shift,
    input  logic [4:0]  net_shift1,
    input  logic [4:0]  net_shift2,
    input  logic [4:0]  net_shift3,
    input  logic [2:0]  res_gain,
    output logic [3:0]  status_event,

    // line buffers
    input  logic        buffer_free,
    input  logic [2:0]  write_buffer,
    output logic        line_claim,
    output logic        store_valid,
    output logic [2:0]  store_buffer,
    output logic [7:0]  store_address,
    output logic [63:0] store_data,
    output logic        store_line_end,

    // frame descriptors for the back end
    output logic        frame_ready,
    input  logic        frame_take,
    output logic [6:0]  frame_columns,
    output logic [10:0] frame_last_row,
    output logic [4:0]  frame_shift1,
    output logic [4:0]  frame_shift2,
    output logic [4:0]  frame_shift3,
    output logic [2:0]  frame_res_gain
);

    localparam int BEAT_BITS = 50;
    
    // ==================================================================
    // Input queue
    // ==================================================================

    logic                 head_clk;
    logic                 second_clk;
    logic [1:0]           queue_count;
    logic [1:0]           queue_count_next;
    logic                 accept;
    logic                 pop;
    logic                 head_valid;
    logic [BEAT_BITS-1:0] head;
    logic [BEAT_BITS-1:0] second;
    logic [47:0]          head_data;
    logic                 head_sof;
    logic                 head_eol;

    assign accept = mos_valid & mos_ready;

    // The head beat always sits in one register, so the issue decision
    // starts from flip-flops and not from a read multiplexer.
    dms_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (pop | (accept & (queue_count == 2'd0))),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (queue_count == 2'd2)
            head <= second;
        else
            head <= {mos_eol, mos_sof, mos_data};
    end

    dms_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (accept & (queue_count != 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second <= {mos_eol, mos_sof, mos_data};
    end

    assign head_valid = queue_count != 2'd0;
    assign head_data = head[47:0];
    assign head_sof = head[48];
    assign head_eol = head[49];

    assign queue_count_next = queue_count + 2'(accept) - 2'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n)
            queue_count <= 2'd0;
        else
            queue_count <= queue_count_next;
    end

    // ==================================================================
    // Frame descriptors
    // ==================================================================

    logic [1:0]           descriptor_clk;
    logic                 descriptor_write;
    logic                 descriptor_line;
    logic                 descriptor_read;
    logic [1:0]           descriptor_count;
    logic [1:0]           descriptor_count_next;
    logic                 descriptor_push;
    logic [6:0]           capture_columns;
    logic [11:0]          capture_height;
    logic [10:0]          capture_last_row;
    logic [41:0]          descriptor_line_entry;
    logic [35:0]          descriptor_back_entry;

    assign descriptor_push = accept & mos_sof;

    // Out-of-range sizes are corrected here, at capture
    always_comb begin
        if (frame_w[11:5] < 7'd2)
            capture_columns = 7'd2;
        else if (frame_w[11:5] > 7'd64)
            capture_columns = 7'd64;
        else
            capture_columns = frame_w[11:5];
    end

    always_comb begin
        if (frame_h < 12'd8)
            capture_height = 12'd8;
        else if (frame_h > 12'd2048)
            capture_height = 12'd2048;
        else
            capture_height = frame_h;
    end

    assign capture_last_row = 11'(capture_height - 12'd1);

    // Front-end fields for the line control, network fields for the back end
    for (genvar e = 0; e < 2; e++) begin : g_descriptor
        logic [41:0] front_fields;
        logic [17:0] network_fields;

        dms_clock_gate u_gate (
            .clk         (clk),
            .enable      (descriptor_push & (descriptor_write == 1'(e))),
            .test_enable (scan_en),
            .gated_clk   (descriptor_clk[e])
        );

        always_ff @(posedge descriptor_clk[e]) begin
            front_fields   <= {capture_columns, capture_last_row, black_level, front_gain, front_shift};
            network_fields <= {net_shift1, net_shift2, net_shift3, res_gain};
        end
    end

    assign descriptor_count_next = descriptor_count + 2'(descriptor_push) - 2'(frame_take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            descriptor_count <= 2'd0;
            descriptor_write <= 1'b0;
            descriptor_read  <= 1'b0;
        end else begin
            descriptor_count <= descriptor_count_next;
            if (descriptor_push)
                descriptor_write <= ~descriptor_write;
            if (frame_take)
                descriptor_read <= ~descriptor_read;
        end
    end

    assign descriptor_line_entry = descriptor_line ? g_descriptor[1].front_fields : g_descriptor[0].front_fields;

    always_comb begin
        if (descriptor_read)
            descriptor_back_entry = {g_descriptor[1].front_fields[41:24], g_descriptor[1].network_fields};
        else
            descriptor_back_entry = {g_descriptor[0].front_fields[41:24], g_descriptor[0].network_fields};
    end

    assign frame_ready    = descriptor_count != 2'd0;
    assign frame_columns  = descriptor_back_entry[35:29];
    assign frame_last_row = descriptor_back_entry[28:18];
    assign frame_shift1   = descriptor_back_entry[17:13];
    assign frame_shift2   = descriptor_back_entry[12:8];
    assign frame_shift3   = descriptor_back_entry[7:3];
    assign frame_res_gain = descriptor_back_entry[2:0];

    // ==================================================================
    // Line control
    // ==================================================================

    logic        frame_open;
    logic        dropping;
    logic        pad_mode;
    logic        fill_mode;
    logic [8:0]  column;
    logic [10:0] row;
    logic [2:0]  line_buffer;
    logic [8:3]  line_last_column;
    logic [10:0] line_last_row;
    logic [11:0] line_black;
    logic [7:0]  line_gain;
    logic [3:0]  line_shift;
    logic [11:0] last_sample;
    logic        line_settings_clk;
    logic        last_sample_clk;

    logic        issue;
    logic        issue_pad;
    logic        claim;
    logic        start_frame;
    logic        line_end;
    logic        early_sof;
    logic        short_line;
    logic        long_line;
    logic        no_frame;
    logic        column_at_end;

    // A line is a whole number of 8-column groups, so the last column
    // always ends in three ones and only bits 8:3 are held.
    assign column_at_end = column == {line_last_column, 3'b111};

    always_comb begin
        pop         = 1'b0;
        issue       = 1'b0;
        issue_pad   = 1'b0;
        claim       = 1'b0;
        start_frame = 1'b0;
        early_sof   = 1'b0;
        short_line  = 1'b0;
        long_line   = 1'b0;
        no_frame    = 1'b0;

        // padding of a short line, or lines filled after an early mos_sof
        if (pad_mode || fill_mode) begin
            if (column != 9'd0 || buffer_free) begin
                issue     = 1'b1;
                issue_pad = 1'b1;
                claim     = column == 9'd0;
            end
        end else if (head_valid) begin
            if (head_sof && frame_open) begin
                early_sof = 1'b1;
            end else if (head_sof) begin
                if (buffer_free) begin
                    pop         = 1'b1;
                    issue       = 1'b1;
                    claim       = 1'b1;
                    start_frame = 1'b1;
                    short_line  = head_eol;
                end
            end else if (dropping) begin
                pop       = 1'b1;
                long_line = 1'b1;
            end else if (!frame_open) begin
                pop      = 1'b1;
                no_frame = 1'b1;
            end else if (column != 9'd0 || buffer_free) begin
                pop        = 1'b1;
                issue      = 1'b1;
                claim      = column == 9'd0;
                short_line = head_eol && !column_at_end;
            end
        end
    end

    // The last beat of a line never needs a buffer or a new frame, so the
    // line end is decoded without waiting for the issue decision.
    assign line_end = column_at_end &&
                      (pad_mode || fill_mode || (head_valid && !head_sof && !dropping && frame_open));

    assign line_claim = claim;

    dms_clock_gate u_line_settings_gate (
        .clk         (clk),
        .enable      (start_frame),
        .test_enable (scan_en),
        .gated_clk   (line_settings_clk)
    );

    always_ff @(posedge line_settings_clk) begin
        line_last_column <= 6'(descriptor_line_entry[41:35] - 7'd1);
        line_last_row    <= descriptor_line_entry[34:24];
        line_black       <= descriptor_line_entry[23:12];
        line_gain        <= descriptor_line_entry[11:4];
        line_shift       <= descriptor_line_entry[3:0];
    end

    dms_clock_gate u_last_sample_gate (
        .clk         (clk),
        .enable      (issue && !issue_pad),
        .test_enable (scan_en),
        .gated_clk   (last_sample_clk)
    );

    always_ff @(posedge last_sample_clk) begin
        last_sample <= head_data[47:36];
    end

    // Line buffer of the open line, taken while the line has not started
    always_ff @(posedge clk) begin
        if (column == 9'd0)
            line_buffer <= write_buffer;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open   <= 1'b0;
            dropping     <= 1'b0;
            pad_mode     <= 1'b0;
            fill_mode    <= 1'b0;
            column       <= 9'd0;
            row          <= 11'd0;
            descriptor_line    <= 1'b0;
            status_event <= 4'd0;
        end else begin
            status_event <= {no_frame, early_sof, long_line, short_line};

            if (early_sof)
                fill_mode <= 1'b1;

            if (start_frame) begin
                frame_open <= 1'b1;
                dropping   <= 1'b0;
                row        <= 11'd0;
                descriptor_line  <= ~descriptor_line;
            end

            if (long_line && head_eol)
                dropping <= 1'b0;

            if (short_line)
                pad_mode <= 1'b1;

            if (issue) begin
                if (line_end)
                    column <= 9'd0;
                else
                    column <= column + 9'd1;
            end

            // line complete
            if (line_end) begin
                pad_mode <= 1'b0;
                if (!issue_pad && !head_eol)
                    dropping <= 1'b1;
                if (row == line_last_row) begin
                    frame_open <= 1'b0;
                    fill_mode  <= 1'b0;
                end else begin
                    row <= row + 11'd1;
                end
            end
        end
    end

    // ==================================================================
    // Conversion pipeline
    // ==================================================================

    logic [47:0] source;
    logic [11:0] use_black;
    logic [7:0]  use_gain;
    logic [3:0]  use_shift;

    logic        beat_valid;
    logic [47:0] beat_samples;
    logic [11:0] beat_black;
    logic [7:0]  beat_gain;
    logic [3:0]  beat_shift;
    logic [2:0]  beat_buffer;
    logic [8:0]  beat_column;
    logic        beat_line_end;
    logic        beat_clk;

    logic        convert_valid;
    logic [2:0]  convert_buffer;
    logic [8:0]  convert_column;
    logic        convert_line_end;
    logic [11:0] convert_level [4];
    logic [7:0]  convert_gain [4];
    logic [3:0]  convert_shift;
    logic        convert_clk;

    logic        scale_valid;
    logic [2:0]  scale_buffer;
    logic [8:0]  scale_column;
    logic        scale_line_end;
    logic [19:0] scale_product [4];
    logic [3:0]  scale_shift;
    logic        scale_round;
    logic        scale_clk;

    logic [7:0]  sample_out [4];
    logic [31:0] low_half;
    logic        low_half_clk;
    logic        store_clk;

    assign source    = issue_pad ? {4{last_sample}} : head_data;
    // A beat issued while no frame is open is the first of a new frame
    assign use_black = frame_open ? line_black : descriptor_line_entry[23:12];
    assign use_gain  = frame_open ? line_gain : descriptor_line_entry[11:4];
    assign use_shift = frame_open ? line_shift : descriptor_line_entry[3:0];

    // issued beat with its frame's settings
    dms_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_samples  <= source;
        beat_black    <= use_black;
        beat_gain     <= use_gain;
        beat_shift    <= use_shift;
        beat_buffer   <= (column == 9'd0) ? write_buffer : line_buffer;
        beat_column   <= column;
        beat_line_end <= line_end;
    end

    // black level, one clock gate per sample so that each sample keeps its
    // own gain copy and the multiplier inputs stay at a low fanout
    for (genvar s = 0; s < 4; s++) begin : g_convert
        logic        sample_clk;
        logic [11:0] level;
        logic [7:0]  gain;

        dms_clock_gate u_gate (
            .clk         (clk),
            .enable      (beat_valid),
            .test_enable (scan_en),
            .gated_clk   (sample_clk)
        );

        always_ff @(posedge sample_clk) begin
            logic [12:0] difference;
            difference = {1'b0, beat_samples[12*s +: 12]} - {1'b0, beat_black};
            if (difference[12])
                level <= 12'd0;
            else
                level <= difference[11:0];
            gain <= beat_gain;
        end

        assign convert_level[s] = level;
        assign convert_gain[s] = gain;
    end

    dms_clock_gate u_convert_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (convert_clk)
    );

    always_ff @(posedge convert_clk) begin
        convert_shift    <= beat_shift;
        convert_buffer   <= beat_buffer;
        convert_column   <= beat_column;
        convert_line_end <= beat_line_end;
    end

    // gain, as two partial products from balanced adder trees, and their sum
    logic        partial_valid;
    logic [2:0]  partial_buffer;
    logic [8:0]  partial_column;
    logic        partial_line_end;
    logic [15:0] partial_low [4];
    logic [15:0] partial_high [4];
    logic [3:0]  partial_shift;
    logic        partial_clk;

    dms_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (convert_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        for (int s = 0; s < 4; s++) begin
            logic [15:0] term [8];
            for (int b = 0; b < 8; b++)
                term[b] = {4'd0, convert_level[s] & {12{convert_gain[s][b]}}};
            partial_low[s]  <= ((term[0] + (term[1] << 1)) + ((term[2] << 2) + (term[3] << 3)));
            partial_high[s] <= ((term[4] + (term[5] << 1)) + ((term[6] << 2) + (term[7] << 3)));
        end
        partial_shift    <= convert_shift;
        partial_buffer   <= convert_buffer;
        partial_column   <= convert_column;
        partial_line_end <= convert_line_end;
    end

    dms_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
        for (int s = 0; s < 4; s++)
            scale_product[s] <= 20'(partial_low[s]) + {partial_high[s], 4'd0};

        // one place less than S, so that rounding is a carry in
        if (partial_shift == 4'd0)
            scale_shift <= 4'd0;
        else
            scale_shift <= partial_shift - 4'd1;
        scale_round    <= partial_shift != 4'd0;

        scale_buffer   <= partial_buffer;
        scale_column   <= partial_column;
        scale_line_end <= partial_line_end;
    end

    // rounding shift
    logic        shift_valid;
    logic [2:0]  shift_buffer;
    logic [8:0]  shift_column;
    logic        shift_line_end;
    logic [19:0] shift_value [4];
    logic        shift_round;
    logic        shift_clk;

    dms_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (scale_valid),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        for (int s = 0; s < 4; s++)
            shift_value[s] <= scale_product[s] >> scale_shift;
        shift_round    <= scale_round;
        shift_buffer   <= scale_buffer;
        shift_column   <= scale_column;
        shift_line_end <= scale_line_end;
    end

    // rounding and saturation
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic [8:0] rounded;
            rounded = {1'b0, shift_value[s][8:1]} + 9'(shift_value[s][0]);
            if (!shift_round && shift_value[s][19:8] != 12'd0)
                sample_out[s] = 8'd255;
            else if (!shift_round)
                sample_out[s] = shift_value[s][7:0];
            else if (shift_value[s][19:9] != 11'd0 || rounded[8])
                sample_out[s] = 8'd255;
            else
                sample_out[s] = rounded[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid    <= 1'b0;
            convert_valid <= 1'b0;
            partial_valid <= 1'b0;
            scale_valid   <= 1'b0;
            shift_valid   <= 1'b0;
            store_valid   <= 1'b0;
        end else begin
            beat_valid    <= issue;
            convert_valid <= beat_valid;
            partial_valid <= convert_valid;
            scale_valid   <= partial_valid;
            shift_valid   <= scale_valid;
            store_valid   <= shift_valid && shift_column[0];
        end
    end

    // ==================================================================
    // Word packing
    // ==================================================================

    dms_clock_gate u_low_half_gate (
        .clk         (clk),
        .enable      (shift_valid && !shift_column[0]),
        .test_enable (scan_en),
        .gated_clk   (low_half_clk)
    );

    always_ff @(posedge low_half_clk) begin
        low_half <= {sample_out[3], sample_out[2], sample_out[1], sample_out[0]};
    end

    dms_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (shift_valid && shift_column[0]),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        store_data     <= {sample_out[3], sample_out[2], sample_out[1], sample_out[0], low_half};
        store_buffer   <= shift_buffer;
        store_address  <= shift_column[8:1];
        store_line_end <= shift_line_end;
    end

    // ==================================================================
    // Mosaic ready
    // ==================================================================

    // Two beats of queue absorb the registered ready, so the port closes
    // one cycle after the queue fills or a line start finds no buffer.
    always_ff @(posedge clk) begin
        if (!rst_n)
            mos_ready <= 1'b0;
        else
            mos_ready <= (queue_count_next != 2'd2) && (descriptor_count_next != 2'd2) &&
                         (buffer_free || column != 9'd0);
    end

endmodule
