// ----------------------------------------------------------------------
// dms_regs.sv    Register port bridge, settings and weight staging
// ----------------------------------------------------------------------

module dms_regs (
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n_sync,
    input  logic         scan_en,

    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [15:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_ack,

    output logic [11:0]  frame_w,
    output logic [11:0]  frame_h,
    output logic [11:0]  black_level,
    output logic [7:0]   front_gain,
    output logic [3:0]   front_shift,
    output logic [4:0]   net_shift1,
    output logic [4:0]   net_shift2,
    output logic [4:0]   net_shift3,
    output logic [2:0]   res_gain,
    input  logic [3:0]   status_event,

    output logic         wgt_acc_req,
    output logic         wgt_acc_we,
    output logic [1:0]   wgt_acc_bank,
    output logic [7:0]   wgt_acc_word,
    output logic [127:0] wgt_acc_wdata,
    input  logic         wgt_acc_done,
    input  logic [127:0] wgt_acc_rdata
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [15:0] ADDR_ID        = 16'h0000;
    localparam logic [15:0] ADDR_FRAME_W   = 16'h0001;
    localparam logic [15:0] ADDR_FRAME_H   = 16'h0002;
    localparam logic [15:0] ADDR_BLACK     = 16'h0003;
    localparam logic [15:0] ADDR_FRONT     = 16'h0004;
    localparam logic [15:0] ADDR_NET_SHIFT = 16'h0005;
    localparam logic [15:0] ADDR_STATUS    = 16'h0006;
    localparam logic [3:0]  PAGE_WEIGHT    = 4'h8;

    localparam logic [31:0] ID_VALUE       = 32'h474D_0100;
    localparam logic [11:0] RESET_FRAME_W  = 12'h800;
    localparam logic [11:0] RESET_FRAME_H  = 12'h800;
    localparam logic [11:0] RESET_BLACK    = 12'h000;
    localparam logic [7:0]  RESET_GAIN     = 8'h01;
    localparam logic [3:0]  RESET_SHIFT    = 4'h4;
    localparam logic [4:0]  RESET_SHIFT1   = 5'd8;
    localparam logic [4:0]  RESET_SHIFT2   = 5'd8;
    localparam logic [4:0]  RESET_SHIFT3   = 5'd6;
    localparam logic [2:0]  RESET_RES_GAIN = 3'd4;

    logic         cfg_rst_sync_n;
    logic         cfg_rst_late_n;
    logic         bridge_rst_n;

    logic         cfg_req_q;
    logic         cfg_we_q;
    logic [15:0]  cfg_addr_q;
    logic [31:0]  cfg_wdata_q;
    logic         cfg_input_load;
    logic         cfg_input_clk;
    logic         ack_sync;
    logic         cfg_rdata_load;
    logic         cfg_rdata_clk;

    logic         req_sync;
    logic         busy;
    logic         core_ack;
    logic         start;
    logic         capture_clk;
    logic         req_we;
    logic [15:0]  req_addr;
    logic [31:0]  req_wdata;
    logic         weight_hit;
    logic [1:0]   quarter;
    logic         bank_access;
    logic         perform;
    logic         local_done;
    logic         bank_start;
    logic         bank_done;
    logic         access_done;
    logic         reg_write;
    logic [31:0]  read_value;
    logic [31:0]  bank_quarter;
    logic [31:0]  core_rdata;
    logic         core_rdata_load;
    logic         core_rdata_clk;

    logic         frame_w_clk;
    logic         frame_h_clk;
    logic         black_clk;
    logic         front_clk;
    logic         net_shift_clk;
    logic [3:0]   status;
    logic [3:0]   status_clear;
    logic [2:0]   staging_write;
    logic [2:0]   staging_clk;
    logic [31:0]  staging_word [3];

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    dms_reset_sync u_cfg_reset_sync (
        .clk        (cfg_clk),
        .rst_pin_n  (cfg_rst_n),
        .rst_sync_n (cfg_rst_sync_n)
    );

    // The core half is reset from this flop, one cfg_clk cycle behind the
    // cfg half, so the cfg half closes its port first and opens it first.
    always_ff @(posedge cfg_clk) begin
        cfg_rst_late_n <= cfg_rst_sync_n;
    end

    dms_reset_sync u_bridge_reset_sync (
        .clk        (core_clk),
        .rst_pin_n  (cfg_rst_late_n),
        .rst_sync_n (bridge_rst_n)
    );

    // ==================================================================
    // cfg_clk half
    // ==================================================================

    // ------------------------------------------------------------------
    // Request input registers
    // ------------------------------------------------------------------

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_sync_n)
            cfg_req_q <= 1'b0;
        else
            cfg_req_q <= cfg_req;
    end

    // Fields load with the rising request and then hold, so the core half
    // can capture them at any edge while the request is high.
    assign cfg_input_load = cfg_req & ~cfg_req_q;

    dms_clock_gate u_cfg_input_gate (
        .clk         (cfg_clk),
        .enable      (cfg_input_load),
        .test_enable (scan_en),
        .gated_clk   (cfg_input_clk)
    );

    always_ff @(posedge cfg_input_clk) begin
        cfg_we_q    <= cfg_we;
        cfg_addr_q  <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
    end

    // ------------------------------------------------------------------
    // Acknowledge and read data
    // ------------------------------------------------------------------

    dms_sync u_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_sync_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_sync_n)
            cfg_ack <= 1'b0;
        else
            cfg_ack <= ack_sync;
    end

    // core_rdata is stable from before the acknowledge was first sampled,
    // so it is taken here without a synchronizer.
    assign cfg_rdata_load = ack_sync & ~cfg_ack & ~cfg_we_q;

    dms_clock_gate u_cfg_rdata_gate (
        .clk         (cfg_clk),
        .enable      (cfg_rdata_load),
        .test_enable (scan_en),
        .gated_clk   (cfg_rdata_clk)
    );

    always_ff @(posedge cfg_rdata_clk) begin
        cfg_rdata <= core_rdata;
    end

    // ==================================================================
    // core_clk half
    // ==================================================================

    // ------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------

    dms_sync u_req_sync (
        .clk   (core_clk),
        .rst_n (bridge_rst_n),
        .d     (cfg_req_q),
        .q     (req_sync)
    );

    // A request is not started while the core is in reset. It waits and
    // is performed once the core reset ends.
    assign start = req_sync & ~busy & ~core_ack & core_rst_n_sync;

    dms_clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        req_we    <= cfg_we_q;
        req_addr  <= cfg_addr_q;
        req_wdata <= cfg_wdata_q;
    end

    // ------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------

    assign weight_hit  = (req_addr[15:12] == PAGE_WEIGHT);
    assign quarter     = req_addr[1:0];
    assign bank_access = weight_hit & (~req_we | (quarter == 2'd3));
    assign perform     = busy & ~wgt_acc_req & core_rst_n_sync;
    assign local_done  = perform & ~bank_access;
    assign bank_start  = perform & bank_access;
    assign bank_done   = wgt_acc_req & wgt_acc_done;
    assign access_done = local_done | bank_done;
    assign reg_write   = local_done & req_we;

    // ------------------------------------------------------------------
    // Handshake state
    // ------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!bridge_rst_n)
            busy <= 1'b0;
        else if (start)
            busy <= 1'b1;
        else if (access_done)
            busy <= 1'b0;
    end

    // A bank access stays requested through a core reset, because the
    // weight port drops an access in flight and repeats it afterwards.
    always_ff @(posedge core_clk) begin
        if (!bridge_rst_n)
            wgt_acc_req <= 1'b0;
        else if (bank_start)
            wgt_acc_req <= 1'b1;
        else if (bank_done)
            wgt_acc_req <= 1'b0;
    end

    always_ff @(posedge core_clk) begin
        if (!bridge_rst_n)
            core_ack <= 1'b0;
        else if (access_done)
            core_ack <= 1'b1;
        else if (!req_sync)
            core_ack <= 1'b0;
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    always_comb begin
        read_value = 32'd0;
        case (req_addr)
            ADDR_ID:        read_value = ID_VALUE;
            ADDR_FRAME_W:   read_value = {20'd0, frame_w};
            ADDR_FRAME_H:   read_value = {20'd0, frame_h};
            ADDR_BLACK:     read_value = {20'd0, black_level};
            ADDR_FRONT:     read_value = {20'd0, front_shift, front_gain};
            ADDR_NET_SHIFT: read_value = {5'd0, res_gain, 3'd0, net_shift3, 3'd0, net_shift2, 3'd0, net_shift1};
            ADDR_STATUS:    read_value = {28'd0, status};
            default:        read_value = 32'd0;
        endcase
    end

    assign bank_quarter    = wgt_acc_rdata[32*quarter +: 32];
    assign core_rdata_load = access_done & ~req_we;

    dms_clock_gate u_core_rdata_gate (
        .clk         (core_clk),
        .enable      (core_rdata_load),
        .test_enable (scan_en),
        .gated_clk   (core_rdata_clk)
    );

    always_ff @(posedge core_rdata_clk) begin
        if (bank_done)
            core_rdata <= bank_quarter;
        else
            core_rdata <= read_value;
    end

    // ------------------------------------------------------------------
    // Weight port
    // ------------------------------------------------------------------

    assign wgt_acc_we    = req_we;
    assign wgt_acc_bank  = req_addr[11:10];
    assign wgt_acc_word  = req_addr[9:2];
    assign wgt_acc_wdata = {req_wdata, staging_word[2], staging_word[1], staging_word[0]};

    // ==================================================================
    // Settings, status and staging (core reset)
    // ==================================================================

    // ------------------------------------------------------------------
    // Frame settings
    // ------------------------------------------------------------------

    dms_clock_gate u_frame_w_gate (
        .clk         (core_clk),
        .enable      ((reg_write & (req_addr == ADDR_FRAME_W)) | ~core_rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (frame_w_clk)
    );

    always_ff @(posedge frame_w_clk) begin
        if (!core_rst_n_sync)
            frame_w <= RESET_FRAME_W;
        else
            frame_w <= req_wdata[11:0];
    end

    dms_clock_gate u_frame_h_gate (
        .clk         (core_clk),
        .enable      ((reg_write & (req_addr == ADDR_FRAME_H)) | ~core_rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (frame_h_clk)
    );

    always_ff @(posedge frame_h_clk) begin
        if (!core_rst_n_sync)
            frame_h <= RESET_FRAME_H;
        else
            frame_h <= req_wdata[11:0];
    end

    dms_clock_gate u_black_gate (
        .clk         (core_clk),
        .enable      ((reg_write & (req_addr == ADDR_BLACK)) | ~core_rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (black_clk)
    );

    always_ff @(posedge black_clk) begin
        if (!core_rst_n_sync)
            black_level <= RESET_BLACK;
        else
            black_level <= req_wdata[11:0];
    end

    dms_clock_gate u_front_gate (
        .clk         (core_clk),
        .enable      ((reg_write & (req_addr == ADDR_FRONT)) | ~core_rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    always_ff @(posedge front_clk) begin
        if (!core_rst_n_sync) begin
            front_gain  <= RESET_GAIN;
            front_shift <= RESET_SHIFT;
        end else begin
            front_gain  <= req_wdata[7:0];
            front_shift <= req_wdata[11:8];
        end
    end

    dms_clock_gate u_net_shift_gate (
        .clk         (core_clk),
        .enable      ((reg_write & (req_addr == ADDR_NET_SHIFT)) | ~core_rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (net_shift_clk)
    );

    always_ff @(posedge net_shift_clk) begin
        if (!core_rst_n_sync) begin
            net_shift1 <= RESET_SHIFT1;
            net_shift2 <= RESET_SHIFT2;
            net_shift3 <= RESET_SHIFT3;
            res_gain   <= RESET_RES_GAIN;
        end else begin
            net_shift1 <= req_wdata[4:0];
            net_shift2 <= req_wdata[12:8];
            net_shift3 <= req_wdata[20:16];
            res_gain   <= req_wdata[26:24];
        end
    end

    // ------------------------------------------------------------------
    // Status, write one to clear
    // ------------------------------------------------------------------

    // An event in the cycle of a clear keeps its bit set.
    assign status_clear = {4{reg_write & (req_addr == ADDR_STATUS)}} & req_wdata[3:0];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n_sync)
            status <= 4'd0;
        else
            status <= (status & ~status_clear) | status_event;
    end

    // ------------------------------------------------------------------
    // Weight staging, quarters 0 to 2
    // ------------------------------------------------------------------

    // Quarter 3 of a committed word comes from the captured write data.
    for (genvar q = 0; q < 3; q++) begin : gen_staging

        logic [31:0] staging;

        assign staging_write[q] = reg_write & weight_hit & (quarter == 2'(q));

        dms_clock_gate u_staging_gate (
            .clk         (core_clk),
            .enable      (staging_write[q] | ~core_rst_n_sync),
            .test_enable (scan_en),
            .gated_clk   (staging_clk[q])
        );

        always_ff @(posedge staging_clk[q]) begin
            if (!core_rst_n_sync)
                staging <= 32'd0;
            else
                staging <= req_wdata;
        end

        assign staging_word[q] = staging;

    end

endmodule
