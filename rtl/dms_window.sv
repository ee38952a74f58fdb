// ----------------------------------------------------------------------
// dms_window.sv    Group windows, guidance values and tile streams
// ----------------------------------------------------------------------

module dms_window (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // frame descriptors
    input  logic         frame_ready,
    output logic         frame_take,
    input  logic [6:0]   frame_columns,
    input  logic [10:0]  frame_last_row,
    input  logic [4:0]   frame_shift1,
    input  logic [4:0]   frame_shift2,
    input  logic [4:0]   frame_shift3,
    input  logic [2:0]   frame_res_gain,

    // line buffers
    input  logic [2:0]   stored_rows,
    input  logic [2:0]   release_buffer,
    output logic [2:0]   release_count,
    output logic [5:0]   read_mask,
    output logic [7:0]   read_address,
    input  logic [383:0] read_data,

    // sequencer
    output logic         window_ready,
    output logic [10:0]  group_row,
    output logic [10:0]  group_column,
    output logic [3:0]   group_phase,
    output logic         group_first,
    output logic         group_last,
    output logic [4:0]   group_shift1,
    output logic [4:0]   group_shift2,
    output logic [4:0]   group_shift3,
    output logic [2:0]   group_res_gain,
    input  logic         window_take,
    input  logic         stream_slot,
    input  logic [3:0]   stream_step,

    // tiles
    output logic [127:0] win_data
);

    typedef logic [3:0][11:0] sums_t;

    // ==================================================================
    // Guidance arithmetic
    // ==================================================================

    // Column sums over rows 0-3 and rows 1-4, each a balanced pair of adds
    function automatic logic [19:0] column_sums(input logic [7:0] row0, input logic [7:0] row1,
                                                input logic [7:0] row2, input logic [7:0] row3,
                                                input logic [7:0] row4);
        logic [9:0] top;
        logic [9:0] bottom;
        top = (10'(row0) + 10'(row1)) + (10'(row2) + 10'(row3));
        bottom = (10'(row1) + 10'(row2)) + (10'(row3) + 10'(row4));
        return {bottom, top};
    endfunction

    // Sums of the four 4x4 sub-windows from five column sums
    function automatic sums_t block_sums(input logic [4:0][9:0] top, input logic [4:0][9:0] bottom);
        sums_t sums;
        sums[0] = (12'(top[0]) + 12'(top[1])) + (12'(top[2]) + 12'(top[3]));
        sums[1] = (12'(top[1]) + 12'(top[2])) + (12'(top[3]) + 12'(top[4]));
        sums[2] = (12'(bottom[0]) + 12'(bottom[1])) + (12'(bottom[2]) + 12'(bottom[3]));
        sums[3] = (12'(bottom[1]) + 12'(bottom[2])) + (12'(bottom[3]) + 12'(bottom[4]));
        return sums;
    endfunction

    // Rounded means of the four sub-windows
    function automatic logic [31:0] window_means(input sums_t sums);
        logic [31:0] means;
        for (int m = 0; m < 4; m++)
            means[8*m +: 8] = 8'((sums[m] + 12'd8) >> 4);
        return means;
    endfunction

    // The means, then the three halved differences. The sub-windows share
    // twelve samples, so a difference never leaves -64 to 64 and the
    // saturation of the definition is left out.
    function automatic logic [55:0] guide_values(input logic [31:0] means);
        logic [7:0]         mean [4];
        logic signed [10:0] horizontal;
        logic signed [10:0] vertical;
        logic signed [10:0] diagonal;
        for (int m = 0; m < 4; m++)
            mean[m] = means[8*m +: 8];
        horizontal = $signed(11'(mean[1]) + 11'(mean[3]) - 11'(mean[0]) - 11'(mean[2]));
        vertical = $signed(11'(mean[2]) + 11'(mean[3]) - 11'(mean[0]) - 11'(mean[1]));
        diagonal = $signed(11'(mean[0]) + 11'(mean[3]) - 11'(mean[1]) - 11'(mean[2]));
        horizontal = horizontal >>> 1;
        vertical = vertical >>> 1;
        diagonal = diagonal >>> 1;
        return {diagonal[7:0], vertical[7:0], horizontal[7:0], means};
    endfunction

    // ==================================================================
    // Group walk
    // ==================================================================

    logic        active;
    logic [10:0] walk_row;
    logic [1:0]  walk_phase;
    logic [5:0]  walk_block;
    logic [2:0]  walk_center;
    logic [6:0]  columns;
    logic [10:0] last_row;
    logic        frame_clk;

    logic        loading;
    logic        stream_busy;
    logic        stream_free;
    logic        start_frame;
    logic        start_load;
    logic [2:0]  rows_needed;
    logic        five_rows;
    logic        walk_fresh;
    logic        block_last;
    logic        row_last;

    assign block_last = walk_block == 6'(columns - 7'd1);
    assign row_last = block_last && walk_phase == 2'd3;

    // Rows 0, 1, H-2 and H-1 read four distinct rows, the others five.
    // This flag and the row buffers of the next load lag the walk by one
    // cycle. No load starts in that cycle, because it follows either a
    // load or the frame start (walk_fresh).
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            five_rows  <= 1'b0;
            walk_fresh <= 1'b0;
        end else begin
            five_rows  <= walk_row >= 11'd2 && walk_row < last_row - 11'd1;
            walk_fresh <= start_frame;
        end
    end

    assign rows_needed = five_rows ? 3'd5 : 3'd4;

    assign start_frame = !active && !loading && release_count == 3'd0 && frame_ready &&
                         stored_rows >= 3'd4;
    // The stream buffer is loaded in place, so the next load waits until
    // the last layer-1 slot of the group in the buffer has been issued.
    assign stream_free = !stream_busy || (stream_slot && stream_step == 4'd15);

    assign start_load = active && !loading && !walk_fresh && !window_ready && stream_free &&
                        release_count == 3'd0 && stored_rows >= rows_needed;
    assign frame_take = start_frame;

    dms_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (start_frame),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        columns        <= frame_columns;
        last_row       <= frame_last_row;
        group_shift1   <= frame_shift1;
        group_shift2   <= frame_shift2;
        group_shift3   <= frame_shift3;
        group_res_gain <= frame_res_gain;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active      <= 1'b0;
            walk_row    <= 11'd0;
            walk_phase  <= 2'd0;
            walk_block  <= 6'd0;
            walk_center <= 3'd0;
        end else if (start_frame) begin
            active      <= 1'b1;
            walk_row    <= 11'd0;
            walk_phase  <= 2'd0;
            walk_block  <= 6'd0;
            walk_center <= release_buffer;
        end else if (start_load) begin
            if (!block_last) begin
                walk_block <= walk_block + 6'd1;
            end else begin
                walk_block <= 6'd0;
                walk_phase <= walk_phase + 2'd1;
                if (walk_phase == 2'd3) begin
                    walk_row <= walk_row + 11'd1;
                    if (walk_center == 3'd5)
                        walk_center <= 3'd0;
                    else
                        walk_center <= walk_center + 3'd1;
                    if (walk_row == last_row)
                        active <= 1'b0;
                end
            end
        end
    end

    // ==================================================================
    // Load context
    // ==================================================================

    logic [5:0]  row_select [5];
    logic [2:0]  row_buffer_next [5];
    logic [2:0]  row_buffer [5];
    logic [3:0]  load_offset;
    logic        fix_left_first;
    logic        fix_left_second;
    logic        fix_right_first;
    logic        fix_right_second;
    logic [7:0]  load_base;
    logic [2:0]  load_release;
    logic [2:0]  release_next;
    logic        context_clk;

    // Rows outside the frame take the row four inward (reflection)
    always_comb begin
        for (int i = 0; i < 5; i++) begin
            logic signed [3:0]  offset;
            logic signed [12:0] source_row;
            logic [3:0]         position;
            offset = 4'(i - 2);
            source_row = $signed({2'b00, walk_row}) + 13'(offset);
            if (source_row < 0)
                offset = offset + 4'sd4;
            else if (source_row > $signed({2'b00, last_row}))
                offset = offset - 4'sd4;
            position = 4'(walk_center) + 4'd6 + 4'(offset);
            if (position >= 4'd12)
                row_buffer_next[i] = 3'(position - 4'd12);
            else if (position >= 4'd6)
                row_buffer_next[i] = 3'(position - 4'd6);
            else
                row_buffer_next[i] = position[2:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 5; i++)
            row_buffer[i] <= row_buffer_next[i];
    end

    // Buffers released after the last group of a row
    always_comb begin
        if (!row_last || walk_row < 11'd2 || walk_row == last_row - 11'd1)
            release_next = 3'd0;
        else if (walk_row == last_row)
            release_next = 3'd4;
        else
            release_next = 3'd1;
    end

    dms_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
        for (int i = 0; i < 5; i++)
            row_select[i] <= 6'b000001 << row_buffer[i];
        load_offset      <= 4'b0001 << walk_phase;
        fix_left_first   <= walk_block == 6'd0 && walk_phase <= 2'd1;
        fix_left_second  <= walk_block == 6'd0 && walk_phase == 2'd0;
        fix_right_first  <= block_last && walk_phase == 2'd3;
        fix_right_second <= block_last && walk_phase >= 2'd2;
        load_release <= release_next;
        if (walk_phase < 2'd2)
            load_base <= {walk_block, 2'b00} - 8'd1;
        else
            load_base <= {walk_block, 2'b00};
        group_row    <= walk_row;
        group_column <= {walk_block, 3'b000, walk_phase};
        group_phase  <= {walk_row[1:0], walk_phase};
        group_first  <= walk_row == 11'd0 && walk_phase == 2'd0 && walk_block == 6'd0;
        group_last   <= walk_row == last_row && row_last;
    end

    // ==================================================================
    // Line-buffer reads
    // ==================================================================

    // A one-hot token per read step follows the word down the pipeline
    logic       reading;
    logic [2:0] read_step;
    logic [5:0] mask_next;
    logic [5:0] request_token;
    logic [5:0] memory_token;
    logic [5:0] fetch_token;
    logic [5:1] sum_token;
    logic [5:1] block_token;
    logic       mean_last;
    logic       guide_last;

    always_comb begin
        mask_next = 6'd0;
        for (int i = 0; i < 5; i++)
            mask_next = mask_next | row_select[i];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading       <= 1'b0;
            window_ready  <= 1'b0;
            stream_busy   <= 1'b0;
            reading       <= 1'b0;
            read_step     <= 3'd0;
            read_mask     <= 6'd0;
            release_count <= 3'd0;
            request_token <= 6'd0;
            memory_token  <= 6'd0;
            fetch_token   <= 6'd0;
            sum_token     <= 5'd0;
            block_token   <= 5'd0;
            mean_last     <= 1'b0;
            guide_last    <= 1'b0;
        end else begin
            if (start_load) begin
                loading   <= 1'b1;
                reading   <= 1'b1;
                read_step <= 3'd0;
            end else if (reading) begin
                read_step <= read_step + 3'd1;
                if (read_step == 3'd5)
                    reading <= 1'b0;
            end

            if (reading)
                read_mask <= mask_next;
            else
                read_mask <= 6'd0;

            if (reading && read_step == 3'd5)
                release_count <= load_release;
            else
                release_count <= 3'd0;

            if (reading)
                request_token <= 6'b000001 << read_step;
            else
                request_token <= 6'd0;
            memory_token <= request_token;
            fetch_token  <= memory_token;
            sum_token    <= fetch_token[5:1];
            block_token  <= sum_token;
            mean_last    <= block_token[5];
            guide_last   <= mean_last;

            if (guide_last) begin
                loading      <= 1'b0;
                window_ready <= 1'b1;
            end else if (window_take) begin
                window_ready <= 1'b0;
            end

            if (window_take)
                stream_busy <= 1'b1;
            else if (stream_slot && stream_step == 4'd15)
                stream_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= load_base + 8'(read_step);
    end

    // ==================================================================
    // Alignment
    // ==================================================================

    logic [63:0]  current_word [5];
    logic [63:0]  previous_word [5];
    logic [63:0]  aligned_word [5];
    logic [63:0]  fixed_word [5];
    logic [7:0]   fixed_last [5];
    logic [63:0]  row_word [5][4];
    logic [7:0]   row_last_byte [5];
    logic [7:0]   sum_first [5];
    logic         previous_clk;
    logic         shift_clk;
    logic         last_byte_clk;

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            logic [119:0] pair;
            current_word[i] = 64'd0;
            for (int b = 0; b < 6; b++)
                current_word[i] = current_word[i] | ({64{row_select[i][b]}} & read_data[64*b +: 64]);
            pair = {current_word[i][55:0], previous_word[i]};
            aligned_word[i] = ({64{load_offset[0]}} & pair[48 +: 64]) |
                              ({64{load_offset[1]}} & pair[56 +: 64]) |
                              ({64{load_offset[2]}} & pair[0 +: 64]) |
                              ({64{load_offset[3]}} & pair[8 +: 64]);
        end
    end

    // Columns outside the frame take the column four inward
    always_comb begin
        for (int i = 0; i < 5; i++) begin
            fixed_word[i] = aligned_word[i];
            if (fetch_token[1] && fix_left_first)
                fixed_word[i][7:0] = aligned_word[i][39:32];
            if (fetch_token[1] && fix_left_second)
                fixed_word[i][15:8] = aligned_word[i][47:40];
            if (fetch_token[4] && fix_right_first)
                fixed_word[i][63:56] = aligned_word[i][31:24];
            if (fix_right_second)
                fixed_last[i] = row_word[i][3][39:32];
            else
                fixed_last[i] = aligned_word[i][7:0];
        end
    end

    dms_clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (fetch_token != 6'd0),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    dms_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (fetch_token[4:1] != 4'd0),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    dms_clock_gate u_last_byte_gate (
        .clk         (clk),
        .enable      (fetch_token[5]),
        .test_enable (scan_en),
        .gated_clk   (last_byte_clk)
    );

    always_ff @(posedge previous_clk) begin
        for (int i = 0; i < 5; i++)
            previous_word[i] <= current_word[i];
    end

    always_ff @(posedge shift_clk) begin
        for (int i = 0; i < 5; i++) begin
            row_word[i][0] <= row_word[i][1];
            row_word[i][1] <= row_word[i][2];
            row_word[i][2] <= row_word[i][3];
            row_word[i][3] <= fixed_word[i];
        end
    end

    always_ff @(posedge last_byte_clk) begin
        for (int i = 0; i < 5; i++)
            row_last_byte[i] <= fixed_last[i];
    end

    // Byte of column sum 0, kept apart so that no select stands before
    // the adders.
    always_ff @(posedge previous_clk) begin
        for (int i = 0; i < 5; i++) begin
            if (fetch_token[5])
                sum_first[i] <= fixed_last[i];
            else
                sum_first[i] <= fixed_word[i][7:0];
        end
    end

    // ==================================================================
    // Column sums
    // ==================================================================

    // The newest word gives eight column sums, and the last four of the
    // word before are kept for the window that straddles both.
    logic [9:0] column_top [8];
    logic [9:0] column_bottom [8];
    logic [9:0] previous_top [4];
    logic [9:0] previous_bottom [4];
    logic       column_clk;

    dms_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (sum_token != 5'd0),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
        for (int j = 0; j < 8; j++) begin
            logic [7:0] byte_of [5];
            for (int i = 0; i < 5; i++) begin
                if (j == 0)
                    byte_of[i] = sum_first[i];
                else
                    byte_of[i] = row_word[i][3][8*j +: 8];
            end
            {column_bottom[j], column_top[j]} <= column_sums(byte_of[0], byte_of[1], byte_of[2], byte_of[3], byte_of[4]);
        end
        for (int j = 0; j < 4; j++) begin
            previous_top[j]    <= column_top[4 + j];
            previous_bottom[j] <= column_bottom[4 + j];
        end
    end

    // ==================================================================
    // Sub-window sums
    // ==================================================================

    // Unit even takes tile 2v from columns 0-4 of word v, unit odd takes
    // tile 2v-1 from columns 4-7 of word v-1 and column 0 of word v.
    logic [4:0][9:0] even_top;
    logic [4:0][9:0] even_bottom;
    logic [4:0][9:0] odd_top;
    logic [4:0][9:0] odd_bottom;
    sums_t       even_sum;
    sums_t       odd_sum;
    logic        even_valid;
    logic        odd_valid;
    logic [2:0]  guide_word;
    logic        sum_clk;

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            even_top[j] = column_top[j];
            even_bottom[j] = column_bottom[j];
        end
        for (int j = 0; j < 4; j++) begin
            odd_top[j] = previous_top[j];
            odd_bottom[j] = previous_bottom[j];
        end
        odd_top[4] = column_top[0];
        odd_bottom[4] = column_bottom[0];
    end

    dms_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (block_token != 5'd0),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        even_sum <= block_sums(even_top, even_bottom);
        odd_sum  <= block_sums(odd_top, odd_bottom);
        guide_word[0] <= block_token[2] || block_token[4];
        guide_word[1] <= block_token[3] || block_token[4];
        guide_word[2] <= block_token[5];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            even_valid <= 1'b0;
            odd_valid  <= 1'b0;
        end else begin
            even_valid <= block_token[4:1] != 4'd0;
            odd_valid  <= block_token[5:2] != 4'd0;
        end
    end

    // ==================================================================
    // Guidance values
    // ==================================================================

    logic [31:0] even_means;
    logic [31:0] odd_means;
    logic        even_mean_valid;
    logic        odd_mean_valid;
    logic [2:0]  mean_word;
    logic        mean_clk;
    logic [55:0] even_guide;
    logic [55:0] odd_guide;
    logic [7:0]  guide_clk;

    dms_clock_gate u_mean_gate (
        .clk         (clk),
        .enable      (even_valid || odd_valid),
        .test_enable (scan_en),
        .gated_clk   (mean_clk)
    );

    always_ff @(posedge mean_clk) begin
        even_means <= window_means(even_sum);
        odd_means  <= window_means(odd_sum);
        mean_word  <= guide_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            even_mean_valid <= 1'b0;
            odd_mean_valid  <= 1'b0;
        end else begin
            even_mean_valid <= even_valid;
            odd_mean_valid  <= odd_valid;
        end
    end

    assign even_guide = guide_values(even_means);
    assign odd_guide = guide_values(odd_means);

    for (genvar t = 0; t < 8; t++) begin : g_guide
        logic        enable;
        logic [55:0] values;

        if (t % 2 == 0) begin : g_even
            assign enable = even_mean_valid && mean_word == 3'(t / 2);
        end else begin : g_odd
            assign enable = odd_mean_valid && mean_word == 3'((t + 1) / 2);
        end

        dms_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (guide_clk[t])
        );

        always_ff @(posedge guide_clk[t]) begin
            if (t % 2 == 0)
                values <= even_guide;
            else
                values <= odd_guide;
        end
    end

    // ==================================================================
    // Tile streams
    // ==================================================================

    logic [263:0] window_row [5];
    logic         stream_valid;
    logic         select_clk;
    logic         win_clk;

    always_comb begin
        for (int i = 0; i < 5; i++)
            window_row[i] = {row_last_byte[i], row_word[i][3], row_word[i][2], row_word[i][1], row_word[i][0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            stream_valid <= 1'b0;
        else
            stream_valid <= stream_slot;
    end

    dms_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (stream_slot),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    dms_clock_gate u_win_gate (
        .clk         (clk),
        .enable      (stream_valid),
        .test_enable (scan_en),
        .gated_clk   (win_clk)
    );

    // Each tile keeps its own decoded step, so no select net spans the
    // sixteen-way choice of all eight streams.
    for (genvar t = 0; t < 8; t++) begin : g_stream
        logic [255:0] inputs;
        logic [15:0]  step_select;

        // inputs 0 to 24 are the window, 25 to 31 the guidance values
        for (genvar n = 0; n < 25; n++) begin : g_sample
            assign inputs[8*n +: 8] = window_row[n / 5][8*(4*t + n % 5) +: 8];
        end
        assign inputs[255:200] = g_guide[t].values;

        always_ff @(posedge select_clk) begin
            step_select <= 16'd1 << stream_step;
        end

        always_ff @(posedge win_clk) begin
            logic [15:0] pair;
            pair = 16'd0;
            for (int k = 0; k < 16; k++)
                pair = pair | ({16{step_select[k]}} & inputs[16*k +: 16]);
            win_data[16*t +: 16] <= pair;
        end
    end

endmodule
