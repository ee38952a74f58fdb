// ----------------------------------------------------------------------
// tb_xprop.sv    Four-state check of the outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_xprop;

    // ==================================================================
    // Constants
    // ==================================================================

    localparam real CORE_PERIOD_NS = 0.9469;
    localparam real CFG_PERIOD_NS  = 10.0;
    localparam real LOAD_PERIOD_NS = 1.0;
    localparam real RESET_NS       = 40.0;

    localparam int WIDTH          = 64;
    localparam int HEIGHT         = 8;
    localparam int IDLE_CYCLES    = 400;
    localparam int FRAME_TIMEOUT  = 20000;
    localparam int CFG_TIMEOUT    = 400;
    localparam int REPORT_LIMIT   = 10;

    // ==================================================================
    // Ports
    // ==================================================================

    logic         core_clk;
    logic         cfg_clk;
    logic         core_rst_n;
    logic         cfg_rst_n;
    logic         mos_valid;
    logic         mos_ready;
    logic [47:0]  mos_data;
    logic         mos_sof;
    logic         mos_eol;
    logic         band_valid;
    logic         band_ready;
    logic [191:0] band_data;
    logic [10:0]  band_row;
    logic [10:0]  band_col;
    logic         pt_in_valid;
    logic [255:0] pt_in_data;
    logic         pt_out_valid;
    logic [255:0] pt_out_data;
    logic         cfg_req;
    logic         cfg_we;
    logic [15:0]  cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [31:0]  cfg_rdata;
    logic         cfg_ack;
    logic         scan_en;
    logic [20:0]  scan_in;
    logic [20:0]  scan_out;

    gorai_dms dut (
        .core_clk     (core_clk),
        .cfg_clk      (cfg_clk),
        .core_rst_n   (core_rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .mos_valid    (mos_valid),
        .mos_ready    (mos_ready),
        .mos_data     (mos_data),
        .mos_sof      (mos_sof),
        .mos_eol      (mos_eol),
        .band_valid   (band_valid),
        .band_ready   (band_ready),
        .band_data    (band_data),
        .band_row     (band_row),
        .band_col     (band_col),
        .pt_in_valid  (pt_in_valid),
        .pt_in_data   (pt_in_data),
        .pt_out_valid (pt_out_valid),
        .pt_out_data  (pt_out_data),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata),
        .cfg_ack      (cfg_ack),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ==================================================================
    // Clocks
    // ==================================================================

    real    cfg_period_ns = CFG_PERIOD_NS;
    longint core_cycle = 0;
    longint cfg_cycle = 0;

    initial begin
        core_clk = 1'b0;
        forever begin
            #(CORE_PERIOD_NS / 2.0);
            core_clk = 1'b1;
            core_cycle = core_cycle + 1;
            #(CORE_PERIOD_NS / 2.0);
            core_clk = 1'b0;
        end
    end

    // Offset so that cfg_clk edges stay clear of core_clk edges
    initial begin
        cfg_clk = 1'b0;
        #(0.31);
        forever begin
            #(cfg_period_ns / 2.0);
            cfg_clk = 1'b1;
            cfg_cycle = cfg_cycle + 1;
            #(cfg_period_ns / 2.0);
            cfg_clk = 1'b0;
        end
    end

    // ==================================================================
    // Output monitors
    // ==================================================================

    bit     checking = 1'b0;
    bit     read_done = 1'b0;
    int     error_count = 0;
    longint core_samples = 0;
    longint cfg_samples = 0;
    longint band_beats = 0;
    longint pt_beats = 0;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= REPORT_LIMIT)
            $display("XPROP FAIL: %s (core cycle %0d, %0t)", message, core_cycle, $realtime);
    endfunction

    // Control outputs in every cycle, data buses with their valid
    // Sampled a quarter period after the falling edge, once the bench's
    // own inputs have settled
    always @(negedge core_clk) begin
        #(CORE_PERIOD_NS / 4.0);
        if (checking) begin
            core_samples++;
            if ($isunknown(mos_ready))
                fail($sformatf("mos_ready is %b", mos_ready));
            if ($isunknown(band_valid))
                fail($sformatf("band_valid is %b", band_valid));
            if ($isunknown(pt_out_valid))
                fail($sformatf("pt_out_valid is %b", pt_out_valid));
            if ($isunknown(scan_out))
                fail($sformatf("scan_out is %b", scan_out));
            if (band_valid === 1'b1 && $isunknown({band_row, band_col, band_data}))
                fail($sformatf("band beat unknown with band_valid: row %b col %b", band_row, band_col));
            if (pt_out_valid === 1'b1 && $isunknown(pt_out_data))
                fail("pt_out_data unknown with pt_out_valid");
            if (band_valid === 1'b1 && band_ready === 1'b1)
                band_beats++;
            if (pt_out_valid === 1'b1)
                pt_beats++;
        end
    end

    always @(negedge cfg_clk) begin
        #(cfg_period_ns / 4.0);
        if (checking) begin
            cfg_samples++;
            if ($isunknown(cfg_ack))
                fail($sformatf("cfg_ack is %b", cfg_ack));
            if (cfg_ack === 1'b1 && read_done && $isunknown(cfg_rdata))
                fail("cfg_rdata unknown with cfg_ack after a read");
        end
    end

    // ==================================================================
    // Register port
    // ==================================================================

    task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
        int waited;
        @(negedge cfg_clk);
        cfg_req = 1'b1;
        cfg_we = we;
        cfg_addr = addr;
        cfg_wdata = data;
        waited = 0;
        while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
            @(negedge cfg_clk);
            waited++;
        end
        if (waited >= CFG_TIMEOUT)
            fail($sformatf("no cfg_ack for address 0x%04h", addr));
        if (!we)
            read_done = 1'b1;
        rdata = cfg_rdata;
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        waited = 0;
        while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
            @(negedge cfg_clk);
            waited++;
        end
        if (waited >= CFG_TIMEOUT)
            fail($sformatf("cfg_ack for address 0x%04h never fell", addr));
    endtask

    task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        cfg_access(1'b1, addr, data, unused);
    endtask

    // Quarters 0 to 2 are staged once and each word is committed by its
    // quarter 3 alone, since the staging register holds between commits.
    task automatic load_weights();
        for (int q = 0; q < 3; q++)
            cfg_write(16'h8000 + 16'(q), 32'($urandom) & 32'h0F0F_0F0F);
        for (int word = 0; word < 1024; word++)
            cfg_write(16'h8000 + 16'(4 * word + 3), 32'($urandom));
    endtask

    // ==================================================================
    // Mosaic frame
    // ==================================================================

    // mos_ready is a register output, so it is read at the falling edge
    // for the rising edge that follows.
    task automatic send_frame(input longint limit);
        int beat;
        beat = 0;
        @(negedge core_clk);
        while (beat < WIDTH * HEIGHT / 4 && core_cycle < limit) begin
            mos_valid = ($urandom_range(0, 3) != 0);
            mos_sof = (beat == 0);
            mos_eol = ((beat % (WIDTH / 4)) == WIDTH / 4 - 1);
            mos_data = {16'($urandom), 32'($urandom)};
            if (mos_valid && mos_ready === 1'b1)
                beat++;
            @(negedge core_clk);
        end
        mos_valid = 1'b0;
        mos_sof = 1'b0;
        mos_eol = 1'b0;
    endtask

    // Back-pressure and pass-through traffic while the frame runs
    bit traffic = 1'b0;

    always @(negedge core_clk) begin
        if (traffic) begin
            band_ready = ($urandom_range(0, 3) != 0);
            pt_in_valid = 1'($urandom);
            for (int i = 0; i < 8; i++)
                pt_in_data[32 * i +: 32] = $urandom;
        end
    end

    // ==================================================================
    // Main
    // ==================================================================

    initial begin
        logic [31:0] id;
        longint      start;

        // Inputs idle and both resets low from power-up
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        mos_valid = 1'b0;
        mos_data = '0;
        mos_sof = 1'b0;
        mos_eol = 1'b0;
        band_ready = 1'b1;
        pt_in_valid = 1'b0;
        pt_in_data = '0;
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        scan_en = 1'b0;
        scan_in = '0;

        // Both resets held for exactly their minimum length
        #(RESET_NS);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        checking = 1'b1;
        $display("xprop: resets released at %0t, core cycle %0d", $realtime, core_cycle);

        // Idle inputs
        start = core_cycle;
        wait (core_cycle >= start + IDLE_CYCLES);
        cfg_access(1'b0, 16'h0000, 32'd0, id);
        if (id !== 32'h474D_0100)
            fail($sformatf("ID reads 0x%08h", id));
        $display("xprop: %0d idle cycles checked, ID 0x%08h", core_cycle - start, id);

        // Weights at the load clock, then settings of a small frame
        @(negedge cfg_clk);
        cfg_period_ns = LOAD_PERIOD_NS;
        load_weights();
        @(negedge cfg_clk);
        cfg_period_ns = CFG_PERIOD_NS;
        cfg_write(16'h0001, WIDTH);
        cfg_write(16'h0002, HEIGHT);
        cfg_write(16'h0004, 32'h0000_0810);
        cfg_write(16'h0005, 32'h0709_0A0B);
        $display("xprop: weights and settings written by core cycle %0d", core_cycle);

        // Short frame, then idle again
        traffic = 1'b1;
        start = core_cycle;
        send_frame(start + FRAME_TIMEOUT);
        while (band_beats < WIDTH * HEIGHT && core_cycle < start + FRAME_TIMEOUT)
            @(posedge core_clk);
        traffic = 1'b0;
        band_ready = 1'b1;
        pt_in_valid = 1'b0;
        start = core_cycle;
        wait (core_cycle >= start + IDLE_CYCLES);
        if (band_beats != WIDTH * HEIGHT)
            fail($sformatf("%0d band beats of %0d", band_beats, WIDTH * HEIGHT));

        $display("xprop: %0d core and %0d cfg samples, %0d band beats, %0d pass-through beats, %0d errors",
                 core_samples, cfg_samples, band_beats, pt_beats, error_count);
        if (error_count == 0 && core_samples > 0 && cfg_samples > 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
