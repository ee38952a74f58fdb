// ----------------------------------------------------------------------
// gorai_dms.sv    Gorai-DMS top level
// ----------------------------------------------------------------------

module gorai_dms (
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,

    // mosaic input
    input  logic         mos_valid,
    output logic         mos_ready,
    input  logic [47:0]  mos_data,
    input  logic         mos_sof,
    input  logic         mos_eol,

    // band output
    output logic         band_valid,
    input  logic         band_ready,
    output logic [191:0] band_data,
    output logic [10:0]  band_row,
    output logic [10:0]  band_col,

    // pass-through
    input  logic         pt_in_valid,
    input  logic [255:0] pt_in_data,
    output logic         pt_out_valid,
    output logic [255:0] pt_out_data,

    // register port
    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [15:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_ack,

    // scan
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [20:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [20:0]  scan_out
);

    // ==================================================================
    // Core reset
    // ==================================================================

    logic rst_n;

    dms_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_pin_n  (core_rst_n),
        .rst_sync_n (rst_n)
    );

    // ==================================================================
    // Register port
    // ==================================================================

    logic [11:0]  frame_w;
    logic [11:0]  frame_h;
    logic [11:0]  black_level;
    logic [7:0]   front_gain;
    logic [3:0]   front_shift;
    logic [4:0]   net_shift1;
    logic [4:0]   net_shift2;
    logic [4:0]   net_shift3;
    logic [2:0]   res_gain;
    logic [3:0]   status_event;
    logic         wgt_acc_req;
    logic         wgt_acc_we;
    logic [1:0]   wgt_acc_bank;
    logic [7:0]   wgt_acc_word;
    logic [127:0] wgt_acc_wdata;
    logic         wgt_acc_done;
    logic [127:0] wgt_acc_rdata;

    dms_regs u_regs (
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_rst_n),
        .core_clk        (core_clk),
        .core_rst_n_sync (rst_n),
        .scan_en         (scan_en),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .cfg_ack         (cfg_ack),
        .frame_w         (frame_w),
        .frame_h         (frame_h),
        .black_level     (black_level),
        .front_gain      (front_gain),
        .front_shift     (front_shift),
        .net_shift1      (net_shift1),
        .net_shift2      (net_shift2),
        .net_shift3      (net_shift3),
        .res_gain        (res_gain),
        .status_event    (status_event),
        .wgt_acc_req     (wgt_acc_req),
        .wgt_acc_we      (wgt_acc_we),
        .wgt_acc_bank    (wgt_acc_bank),
        .wgt_acc_word    (wgt_acc_word),
        .wgt_acc_wdata   (wgt_acc_wdata),
        .wgt_acc_done    (wgt_acc_done),
        .wgt_acc_rdata   (wgt_acc_rdata)
    );

    // ==================================================================
    // Pass-through
    // ==================================================================

    dms_passthru u_passthru (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .pt_in_valid  (pt_in_valid),
        .pt_in_data   (pt_in_data),
        .pt_out_valid (pt_out_valid),
        .pt_out_data  (pt_out_data)
    );

    // ==================================================================
    // Front end and line buffers
    // ==================================================================

    logic         buffer_free;
    logic [2:0]   write_buffer;
    logic         line_claim;
    logic         store_valid;
    logic [2:0]   store_buffer;
    logic [7:0]   store_address;
    logic [63:0]  store_data;
    logic         store_line_end;
    logic         frame_ready;
    logic         frame_take;
    logic [6:0]   frame_columns;
    logic [10:0]  frame_last_row;
    logic [4:0]   frame_shift1;
    logic [4:0]   frame_shift2;
    logic [4:0]   frame_shift3;
    logic [2:0]   frame_res_gain;
    logic [5:0]   read_mask;
    logic [7:0]   read_address;
    logic [383:0] read_data;
    logic [2:0]   release_count;
    logic [2:0]   release_buffer;
    logic [2:0]   stored_rows;

    dms_front u_front (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .mos_valid      (mos_valid),
        .mos_ready      (mos_ready),
        .mos_data       (mos_data),
        .mos_sof        (mos_sof),
        .mos_eol        (mos_eol),
        .frame_w        (frame_w),
        .frame_h        (frame_h),
        .black_level    (black_level),
        .front_gain     (front_gain),
        .front_shift    (front_shift),
        .net_shift1     (net_shift1),
        .net_shift2     (net_shift2),
        .net_shift3     (net_shift3),
        .res_gain       (res_gain),
        .status_event   (status_event),
        .buffer_free    (buffer_free),
        .write_buffer   (write_buffer),
        .line_claim     (line_claim),
        .store_valid    (store_valid),
        .store_buffer   (store_buffer),
        .store_address  (store_address),
        .store_data     (store_data),
        .store_line_end (store_line_end),
        .frame_ready    (frame_ready),
        .frame_take     (frame_take),
        .frame_columns  (frame_columns),
        .frame_last_row (frame_last_row),
        .frame_shift1   (frame_shift1),
        .frame_shift2   (frame_shift2),
        .frame_shift3   (frame_shift3),
        .frame_res_gain (frame_res_gain)
    );

    dms_linebuf u_linebuf (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .line_claim     (line_claim),
        .write_buffer   (write_buffer),
        .buffer_free    (buffer_free),
        .store_valid    (store_valid),
        .store_buffer   (store_buffer),
        .store_address  (store_address),
        .store_data     (store_data),
        .store_line_end (store_line_end),
        .read_mask      (read_mask),
        .read_address   (read_address),
        .read_data      (read_data),
        .release_count  (release_count),
        .release_buffer (release_buffer),
        .stored_rows    (stored_rows)
    );

    // ==================================================================
    // Window builder and sequencer
    // ==================================================================

    logic         window_ready;
    logic [10:0]  group_row;
    logic [10:0]  group_column;
    logic [3:0]   group_phase;
    logic         group_first;
    logic         group_last;
    logic [4:0]   group_shift1;
    logic [4:0]   group_shift2;
    logic [4:0]   group_shift3;
    logic [2:0]   group_res_gain;
    logic         window_take;
    logic         stream_slot;
    logic [3:0]   stream_step;
    logic [127:0] win_data;

    dms_window u_window (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .frame_ready    (frame_ready),
        .frame_take     (frame_take),
        .frame_columns  (frame_columns),
        .frame_last_row (frame_last_row),
        .frame_shift1   (frame_shift1),
        .frame_shift2   (frame_shift2),
        .frame_shift3   (frame_shift3),
        .frame_res_gain (frame_res_gain),
        .stored_rows    (stored_rows),
        .release_buffer (release_buffer),
        .release_count  (release_count),
        .read_mask      (read_mask),
        .read_address   (read_address),
        .read_data      (read_data),
        .window_ready   (window_ready),
        .group_row      (group_row),
        .group_column   (group_column),
        .group_phase    (group_phase),
        .group_first    (group_first),
        .group_last     (group_last),
        .group_shift1   (group_shift1),
        .group_shift2   (group_shift2),
        .group_shift3   (group_shift3),
        .group_res_gain (group_res_gain),
        .window_take    (window_take),
        .stream_slot    (stream_slot),
        .stream_step    (stream_step),
        .win_data       (win_data)
    );

    logic         bank_read;
    logic         bank_pair;
    logic [7:0]   bank_address;
    logic         access_valid;
    logic         weight_load;
    logic         weight_pair;
    logic         collect_free;
    logic         capture;
    logic [10:0]  capture_row;
    logic [10:0]  capture_col;
    logic         ctl_valid;
    logic [1:0]   ctl_layer;
    logic [3:0]   ctl_step;
    logic         ctl_first;
    logic         ctl_last;
    logic [4:0]   set_shift1;
    logic [4:0]   set_shift2;
    logic [4:0]   set_shift3;
    logic [2:0]   set_res_gain;

    dms_seq u_seq (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .window_ready   (window_ready),
        .group_row      (group_row),
        .group_column   (group_column),
        .group_phase    (group_phase),
        .group_first    (group_first),
        .group_last     (group_last),
        .group_shift1   (group_shift1),
        .group_shift2   (group_shift2),
        .group_shift3   (group_shift3),
        .group_res_gain (group_res_gain),
        .window_take    (window_take),
        .stream_slot    (stream_slot),
        .stream_step    (stream_step),
        .bank_read      (bank_read),
        .bank_pair      (bank_pair),
        .bank_address   (bank_address),
        .access_valid   (access_valid),
        .weight_load    (weight_load),
        .weight_pair    (weight_pair),
        .wgt_acc_req    (wgt_acc_req),
        .wgt_acc_we     (wgt_acc_we),
        .wgt_acc_pair   (wgt_acc_bank[1]),
        .wgt_acc_word   (wgt_acc_word),
        .wgt_acc_done   (wgt_acc_done),
        .collect_free   (collect_free),
        .capture        (capture),
        .capture_row    (capture_row),
        .capture_col    (capture_col),
        .ctl_valid      (ctl_valid),
        .ctl_layer      (ctl_layer),
        .ctl_step       (ctl_step),
        .ctl_first      (ctl_first),
        .ctl_last       (ctl_last),
        .set_shift1     (set_shift1),
        .set_shift2     (set_shift2),
        .set_shift3     (set_shift3),
        .set_res_gain   (set_res_gain)
    );

    // ==================================================================
    // Weight banks
    // ==================================================================

    logic [255:0] wgt_data;

    dms_weights u_weights (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .bank_read     (bank_read),
        .bank_pair     (bank_pair),
        .bank_address  (bank_address),
        .access_valid  (access_valid),
        .weight_load   (weight_load),
        .weight_pair   (weight_pair),
        .wgt_acc_we    (wgt_acc_we),
        .wgt_acc_bank  (wgt_acc_bank),
        .wgt_acc_wdata (wgt_acc_wdata),
        .wgt_acc_rdata (wgt_acc_rdata),
        .wgt_data      (wgt_data)
    );

    // ==================================================================
    // Tiles
    // ==================================================================

    logic [1535:0] res_data;

    dms_tile u_tile_0 (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data[15:0]),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data[191:0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (scan_out[1:0])
    );

    dms_tile u_tile_1 (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data[31:16]),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data[383:192]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (scan_out[3:2])
    );

    dms_tile u_tile_2 (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data[47:32]),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data[575:384]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (scan_out[5:4])
    );

    dms_tile u_tile_3 (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data[63:48]),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data[767:576]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (scan_out[7:6])
    );

    dms_tile u_tile_4 (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data[79:64]),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data[959:768]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[9:8]),
        .scan_out     (scan_out[9:8])
    );

    dms_tile u_tile_5 (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data[95:80]),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data[1151:960]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:10]),
        .scan_out     (scan_out[11:10])
    );

    dms_tile u_tile_6 (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data[111:96]),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data[1343:1152]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[13:12]),
        .scan_out     (scan_out[13:12])
    );

    dms_tile u_tile_7 (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data[127:112]),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data[1535:1344]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:14]),
        .scan_out     (scan_out[15:14])
    );

    // ==================================================================
    // Output collector
    // ==================================================================

    dms_collect u_collect (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .res_data     (res_data),
        .capture      (capture),
        .capture_row  (capture_row),
        .capture_col  (capture_col),
        .collect_free (collect_free),
        .band_valid   (band_valid),
        .band_ready   (band_ready),
        .band_data    (band_data),
        .band_row     (band_row),
        .band_col     (band_col)
    );

    // The top's own chains are stitched after placement
    assign scan_out[20:16] = 5'd0;

endmodule
