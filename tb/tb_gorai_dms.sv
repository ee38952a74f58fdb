// ======================================================================
// tb_gorai_dms.sv    Self-checking top-level testbench of gorai_dms
// ======================================================================

`timescale 1ns/1ps

module tb_gorai_dms;

    // ==================================================================
    // Constants
    // ==================================================================

    localparam int MOS_DEPTH  = 65536;
    localparam int BAND_DEPTH = 65536;
    localparam int REGS_DEPTH = 8192;

    localparam logic [51:0]  MOS_END        = 52'h8_0000_0000_0000;
    localparam logic [51:0]  MOS_SENTINEL   = '1;
    localparam logic [47:0]  REGS_END       = 48'hFFFF_FFFF_FFFF;
    localparam logic [47:0]  REGS_SENTINEL  = 48'hEEEE_EEEE_EEEE;
    localparam logic [215:0] BAND_SENTINEL  = {2'b01, 214'd0};

    localparam logic [15:0] ADDR_ID        = 16'h0000;
    localparam logic [15:0] ADDR_FRAME_W   = 16'h0001;
    localparam logic [15:0] ADDR_FRAME_H   = 16'h0002;
    localparam logic [15:0] ADDR_BLACK     = 16'h0003;
    localparam logic [15:0] ADDR_FRONT     = 16'h0004;
    localparam logic [15:0] ADDR_NET_SHIFT = 16'h0005;
    localparam logic [15:0] ADDR_STATUS    = 16'h0006;
    localparam logic [31:0] ID_VALUE       = 32'h474D_0100;

    // Handshake bounds in cfg_clk cycles, and the weight-load clock
    localparam int  SETTING_ACK_CYCLES = 6;
    localparam int  WEIGHT_ACK_CYCLES  = 8;
    localparam int  ACK_FALL_CYCLES    = 4;
    localparam int  CFG_TIMEOUT_CYCLES = 400;
    localparam real CFG_PERIOD_NS      = 10.0;
    localparam real LOAD_PERIOD_NS     = 1.0;
    localparam real RESET_MIN_NS       = 40.0;

    // Reset latencies at the ports, in edges of the port's clock
    localparam int MOS_CLOSED_EDGE  = 4;
    localparam int MOS_OPEN_EDGE    = 5;
    localparam int BAND_CLOSED_EDGE = 4;
    localparam int BAND_OPEN_EDGE   = 3;
    localparam int CFG_CLOSED_EDGE  = 4;
    localparam int CFG_OPEN_EDGE    = 4;

    // Window in which an acknowledged write may race a core reset
    localparam int RACE_WINDOW_CYCLES = 4;

    // Traffic modes
    localparam int PACE_FULL   = 0;
    localparam int PACE_GAPS   = 1;
    localparam int PACE_SENSOR = 2;
    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int PT_INVERT = 0;
    localparam int PT_RANDOM = 1;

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
    // Run state
    // ==================================================================

    string  test_name = "";
    string  case_name = "";
    int     seed = 1;
    int     error_count = 0;
    longint watchdog_cycles = 2_000_000;

    // Case data
    logic [51:0]  mos_mem   [MOS_DEPTH];
    logic [215:0] band_mem  [BAND_DEPTH];
    logic [47:0]  regs_mem  [REGS_DEPTH];
    logic [31:0]  status_mem [1];
    int           mos_count = 0;
    int           band_count = 0;
    int           regs_count = 0;
    logic [31:0]  status_expected = '0;
    int           case_width = 0;

    // Register model
    logic [31:0]  setting_model [8];
    logic [127:0] staging_model = '0;

    // Traffic policy
    int     pace_mode = PACE_FULL;
    int     ready_mode = READY_HIGH;
    int     pt_mode = PT_RANDOM;
    int     ready_level = 0;
    int     ready_run = 0;
    bit     stream_stop = 1'b0;
    bit     stream_active = 1'b0;
    int     stream_beats = 0;
    int     stream_sof_beats = 0;

    // Band checking
    bit     band_expect_on = 1'b0;
    bit     band_capture_on = 1'b0;
    int     band_index = 0;
    longint band_checked = 0;
    longint band_prefix_checked = 0;
    longint band_mismatches = 0;
    longint band_first_cycle = -1;
    longint band_last_cycle = -1;
    realtime band_first_time = 0;
    realtime band_last_time = 0;

    // Clocks
    real     core_period_ns = 0.9469;
    real     core_high_ns = 0.473;
    real     core_low_ns = 0.474;
    real     cfg_period_ns = LOAD_PERIOD_NS;
    real     load_period_ns = LOAD_PERIOD_NS;
    longint  core_cycle = 0;
    longint  cfg_cycle = 0;
    realtime cfg_posedge_time = 0;
    realtime cfg_edge_time = 0;

    // Reset history
    longint  core_rst_change_cycle = 0;
    longint  cfg_rst_change_cycle = 0;
    realtime core_rst_fall_time = 0;
    realtime core_rst_rise_time = 0;
    realtime cfg_rst_fall_time = 0;

    // Register-port master
    bit      cfg_busy = 1'b0;
    bit      cfg_latency_check = 1'b0;
    bit      cfg_cut = 1'b0;
    realtime cfg_last_req_time = 0;
    longint  cfg_last_ack_edge = 0;
    longint  cfg_accesses = 0;
    longint  setting_ack_max = 0;
    longint  weight_ack_max = 0;
    longint  ack_fall_max = 0;

    // Monitors
    bit      x_check_core = 1'b0;
    bit      x_check_cfg = 1'b0;
    longint  mos_stall_run = 0;
    longint  mos_stall_max = 0;
    longint  pt_checked = 0;

    // ==================================================================
    // Reporting
    // ==================================================================

    function automatic void fail(input string message);
        error_count++;
        $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
        if (error_count - band_mismatches >= 20) begin
            $display("BENCH FAIL %s: too many errors", test_name);
            $finish;
        end
    endfunction

    task automatic finish_run();
        $display("FIGURE cycles %0d", core_cycle);
        $display("run %s: %0d band beats checked, %0d before resets, %0d mismatching, %0d pass-through cycles, %0d register accesses",
                 test_name, band_checked, band_prefix_checked, band_mismatches, pt_checked, cfg_accesses);
        $display("run %s: longest cfg_ack latency %0d cycles for settings, %0d for weights, %0d to fall",
                 test_name, setting_ack_max, weight_ack_max, ack_fall_max);
        if (error_count != 0)
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        else
            $display("BENCH PASS");
        $finish;
    endtask

    // ==================================================================
    // Clocks
    // ==================================================================

    initial begin
        core_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.9469;
        core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
        core_low_ns  = $floor(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
        forever begin
            #(core_low_ns);
            core_clk = 1'b1;
            core_cycle = core_cycle + 1;
            #(core_high_ns);
            core_clk = 1'b0;
        end
    end

    // The cfg_clk phase is offset so that its edges stay clear of core_clk
    // edges at the start.
    initial begin
        cfg_clk = 1'b0;
        #(0.31);
        forever begin
            #(cfg_period_ns / 2.0);
            cfg_clk = 1'b1;
            cfg_cycle = cfg_cycle + 1;
            cfg_posedge_time = $realtime;
            cfg_edge_time = $realtime;
            #(cfg_period_ns / 2.0);
            cfg_clk = 1'b0;
            cfg_edge_time = $realtime;
        end
    end

    initial begin
        wait (core_cycle >= 1);
        forever begin
            @(posedge core_clk);
            if (core_cycle > watchdog_cycles) begin
                fail($sformatf("watchdog expired after %0d core cycles", watchdog_cycles));
                finish_run();
            end
        end
    end

    // ==================================================================
    // Resets
    // ==================================================================

    task automatic set_core_reset(input logic level);
        core_rst_n = level;
        core_rst_change_cycle = core_cycle;
        if (level)
            core_rst_rise_time = $realtime;
        else
            core_rst_fall_time = $realtime;
    endtask

    task automatic set_cfg_reset(input logic level);
        cfg_rst_n = level;
        cfg_rst_change_cycle = cfg_cycle;
        if (!level)
            cfg_rst_fall_time = $realtime;
    endtask

    // A core_clk falling edge at least 0.2 ns away from any cfg_clk edge,
    // so that a pin change is never in the same step as an edge.
    task automatic wait_quiet_core_negedge();
        forever begin
            @(negedge core_clk);
            if (($realtime - cfg_edge_time) > 0.2 && ($realtime - cfg_edge_time) < (cfg_period_ns / 2.0 - 0.2))
                break;
        end
    endtask

    task automatic wait_core_cycles(input longint count);
        longint target;
        target = core_cycle + count;
        wait (core_cycle >= target);
    endtask

    task automatic wait_cfg_cycles(input longint count);
        longint target;
        target = cfg_cycle + count;
        wait (cfg_cycle >= target);
    endtask

    task automatic reset_settings_model();
        setting_model[0] = ID_VALUE;
        setting_model[1] = 32'h0000_0800;
        setting_model[2] = 32'h0000_0800;
        setting_model[3] = 32'h0000_0000;
        setting_model[4] = 32'h0000_0401;
        setting_model[5] = 32'h0406_0808;
        setting_model[6] = 32'h0000_0000;
        setting_model[7] = 32'h0000_0000;
        staging_model = '0;
    endtask

    // Both pins low from time zero with the clocks running
    task automatic initial_reset();
        reset_settings_model();
        #(60.0);
        wait_quiet_core_negedge();
        set_core_reset(1'b1);
        set_cfg_reset(1'b1);
        wait_core_cycles(MOS_OPEN_EDGE + 1);
        wait_cfg_cycles(CFG_OPEN_EDGE + 1);
        x_check_core = 1'b1;
        x_check_cfg = 1'b1;
    endtask

    // ==================================================================
    // Case files
    // ==================================================================

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string base;
        logic [11:0] width;
        base = {"tests/cases/", name};
        case_name = name;
        foreach (mos_mem[i])
            mos_mem[i] = MOS_SENTINEL;
        foreach (band_mem[i])
            band_mem[i] = BAND_SENTINEL;
        foreach (regs_mem[i])
            regs_mem[i] = REGS_SENTINEL;
        status_mem[0] = 'x;
        if (!file_exists({base, ".regs.hex"}) || !file_exists({base, ".mos.hex"}) ||
            !file_exists({base, ".band.hex"}) || !file_exists({base, ".status.hex"})) begin
            fail($sformatf("case %s is missing one of its files", name));
            finish_run();
        end
        $readmemh({base, ".regs.hex"}, regs_mem);
        $readmemh({base, ".mos.hex"}, mos_mem);
        $readmemh({base, ".band.hex"}, band_mem);
        $readmemh({base, ".status.hex"}, status_mem);

        // Regs list
        regs_count = -1;
        width = 12'h800;
        for (int i = 0; i < REGS_DEPTH; i++) begin
            if (regs_mem[i] == REGS_END) begin
                regs_count = i;
                break;
            end
            if (regs_mem[i] == REGS_SENTINEL)
                break;
            if (regs_mem[i][47:32] == ADDR_FRAME_W)
                width = regs_mem[i][11:0];
        end
        case_width = int'(width & 12'hFE0);
        if (case_width < 64)
            case_width = 64;
        if (case_width > 2048)
            case_width = 2048;

        // Mosaic stream
        mos_count = -1;
        for (int i = 0; i < MOS_DEPTH; i++) begin
            if (mos_mem[i][51]) begin
                if (mos_mem[i] == MOS_END)
                    mos_count = i;
                break;
            end
        end

        // Expected beats
        band_count = -1;
        for (int i = 0; i < BAND_DEPTH; i++) begin
            if (band_mem[i][215]) begin
                band_count = i;
                break;
            end
            if (band_mem[i][214])
                break;
        end

        status_expected = status_mem[0];
        if (regs_count < 0 || mos_count < 0 || band_count < 0 || $isunknown(status_expected)) begin
            fail($sformatf("case %s: a list has no end entry (regs %0d, mos %0d, band %0d)",
                           name, regs_count, mos_count, band_count));
            finish_run();
        end
        $display("case %s: %0d register writes, %0d stream entries, %0d band beats, STATUS 0x%08h, W %0d",
                 name, regs_count, mos_count, band_count, status_expected, case_width);
    endtask

    // ==================================================================
    // Register-port master
    // ==================================================================

    function automatic int setting_index(input logic [15:0] addr);
        if (addr <= 16'h0006)
            return int'(addr);
        return -1;
    endfunction

    function automatic logic [31:0] setting_mask(input int index);
        case (index)
            1, 2, 3, 4: return 32'h0000_0FFF;
            5:          return 32'h071F_1F1F;
            default:    return 32'h0000_0000;
        endcase
    endfunction

    // One four-phase access. The request is raised at the next cfg_clk
    // falling edge. A cfg reset ends the access without acknowledge, and the
    // master drops its request one cycle after the pin falls.
    task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acked, output realtime ack_time);
        longint req_edge;
        longint ack_edge;
        longint fall_edge;
        int     bound;
        bit     quiet;

        while (cfg_busy)
            wait (!cfg_busy);
        cfg_busy = 1'b1;
        cfg_cut = 1'b0;
        acked = 1'b0;
        rdata = '0;
        ack_time = 0;
        ack_edge = 0;

        @(negedge cfg_clk);
        cfg_req = 1'b1;
        cfg_we = we;
        cfg_addr = addr;
        cfg_wdata = we ? wdata : 32'($urandom);
        req_edge = cfg_cycle + 1;
        cfg_last_req_time = $realtime;
        cfg_accesses++;

        // Acknowledge
        forever begin
            #(cfg_period_ns / 4.0);
            if (cfg_ack) begin
                acked = 1'b1;
                rdata = cfg_rdata;
                ack_edge = cfg_cycle;
                ack_time = cfg_posedge_time;
                cfg_last_ack_edge = ack_edge;
                break;
            end
            if (!cfg_rst_n) begin
                cfg_cut = 1'b1;
                break;
            end
            if (cfg_cycle - req_edge > CFG_TIMEOUT_CYCLES) begin
                fail($sformatf("no cfg_ack for %s 0x%04h within %0d cfg_clk cycles",
                               we ? "write" : "read", addr, CFG_TIMEOUT_CYCLES));
                break;
            end
            @(negedge cfg_clk);
        end

        // The bounds hold with no reset around the access
        quiet = cfg_latency_check && core_rst_n && core_rst_fall_time < cfg_last_req_time &&
                core_rst_rise_time < cfg_last_req_time - 50.0;
        if (acked && quiet) begin
            bound = addr[15] ? WEIGHT_ACK_CYCLES : SETTING_ACK_CYCLES;
            if (addr[15] && ack_edge - req_edge > weight_ack_max)
                weight_ack_max = ack_edge - req_edge;
            if (!addr[15] && ack_edge - req_edge > setting_ack_max)
                setting_ack_max = ack_edge - req_edge;
            if (ack_edge - req_edge > bound)
                fail($sformatf("cfg_ack for 0x%04h rose %0d cfg_clk cycles after the request was sampled, bound %0d",
                               addr, ack_edge - req_edge, bound));
        end

        // Release
        @(negedge cfg_clk);
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = 16'($urandom);
        cfg_wdata = 32'($urandom);
        fall_edge = cfg_cycle + 1;
        if (acked && cfg_rst_n) begin
            forever begin
                #(cfg_period_ns / 4.0);
                if (!cfg_rst_n || !cfg_ack)
                    break;
                if (cfg_cycle - fall_edge > CFG_TIMEOUT_CYCLES) begin
                    fail($sformatf("cfg_ack for 0x%04h never fell", addr));
                    break;
                end
                @(negedge cfg_clk);
            end
            if (cfg_rst_n && quiet && cfg_cycle - fall_edge > ack_fall_max)
                ack_fall_max = cfg_cycle - fall_edge;
            if (cfg_rst_n && quiet && cfg_cycle - fall_edge > ACK_FALL_CYCLES)
                fail($sformatf("cfg_ack for 0x%04h fell %0d cfg_clk cycles after the request fell, bound %0d",
                               addr, cfg_cycle - fall_edge, ACK_FALL_CYCLES));
        end
        cfg_busy = 1'b0;
    endtask

    // Weight staging and commit, as seen at the port
    logic [127:0] weight_model [int];

    task automatic model_write(input logic [15:0] addr, input logic [31:0] data);
        int index;
        int word_key;
        if (addr[15:12] == 4'h8) begin
            word_key = int'(addr[11:2]);
            case (addr[1:0])
                2'd0: staging_model[31:0]  = data;
                2'd1: staging_model[63:32] = data;
                2'd2: staging_model[95:64] = data;
                2'd3: weight_model[word_key] = {data, staging_model[95:0]};
            endcase
            return;
        end
        index = setting_index(addr);
        if (index >= 1 && index <= 5)
            setting_model[index] = data & setting_mask(index);
    endtask

    task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit          acked;
        realtime     ack_time;
        cfg_access(1'b1, addr, data, unused, acked, ack_time);
        if (!acked && !cfg_cut)
            fail($sformatf("write 0x%04h = 0x%08h was not acknowledged", addr, data));
        if (acked)
            model_write(addr, data);
    endtask

    task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data);
        bit      acked;
        realtime ack_time;
        cfg_access(1'b0, addr, 32'd0, data, acked, ack_time);
        if (!acked && !cfg_cut)
            fail($sformatf("read 0x%04h was not acknowledged", addr));
    endtask

    task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        cfg_read(addr, data);
        if (data !== expected)
            fail($sformatf("%s: read 0x%04h returned 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    task automatic check_settings(input string what);
        for (int i = 0; i <= 5; i++)
            check_read(16'(i), setting_model[i], what);
    endtask

    task automatic set_cfg_period(input real period_ns);
        @(negedge cfg_clk);
        cfg_period_ns = period_ns;
        @(posedge cfg_clk);
        cfg_latency_check = (period_ns == CFG_PERIOD_NS);
    endtask

    // Weights first, then settings, as the list gives them
    task automatic write_case_registers(input bit settings_only);
        for (int i = 0; i < regs_count; i++) begin
            if (settings_only && regs_mem[i][47])
                continue;
            cfg_write(regs_mem[i][47:32], regs_mem[i][31:0]);
        end
    endtask

    task automatic load_case_registers();
        realtime start;
        longint  cycles;
        start = $realtime;
        cycles = core_cycle;
        set_cfg_period(load_period_ns);
        write_case_registers(1'b0);
        set_cfg_period(CFG_PERIOD_NS);
        $display("case %s: registers loaded in %0d core cycles", case_name, core_cycle - cycles);
    endtask

    task automatic check_status(input logic [31:0] expected, input string what);
        check_read(ADDR_STATUS, expected, {what, " STATUS"});
    endtask

    // ==================================================================
    // Mosaic stream
    // ==================================================================

    task automatic drive_idle_mosaic();
        mos_valid = 1'b0;
        mos_sof = 1'($urandom);
        mos_eol = 1'($urandom);
        mos_data = {16'($urandom), 32'($urandom)};
    endtask

    // Beats are offered from the falling edge and taken at the next rising
    // edge when mos_ready is high. In sensor pace beat k of the frame is not
    // offered before 16 k cycles after the stream starts, and a backlog is
    // sent back to back, as a receiver with line buffering would.
    task automatic run_stream();
        int     index;
        int     beat;
        bit     offer;
        longint start;
        logic [51:0] entry;

        stream_active = 1'b1;
        stream_stop = 1'b0;
        stream_beats = 0;
        stream_sof_beats = 0;
        index = 0;
        beat = 0;
        @(negedge core_clk);
        start = core_cycle;
        while (!stream_stop) begin
            entry = mos_mem[index];
            if (entry[51])
                break;

            // Inline register write
            if (entry[50]) begin
                drive_idle_mosaic();
                cfg_write(entry[47:32], entry[31:0]);
                index++;
                @(negedge core_clk);
                continue;
            end

            case (pace_mode)
                PACE_GAPS:   offer = ($urandom_range(0, 99) >= 30);
                PACE_SENSOR: offer = (core_cycle + 1 >= start + 16 * beat);
                default:     offer = 1'b1;
            endcase
            if (offer) begin
                mos_valid = 1'b1;
                mos_data = entry[47:0];
                mos_sof = entry[48];
                mos_eol = entry[49];
            end else begin
                drive_idle_mosaic();
            end

            #(core_low_ns / 2.0);
            if (offer && mos_ready) begin
                index++;
                beat++;
                stream_beats++;
                if (entry[48])
                    stream_sof_beats++;
            end
            @(negedge core_clk);
        end
        drive_idle_mosaic();
        stream_active = 1'b0;
    endtask

    // A single beat with mos_sof offered for the next rising edge, which
    // must take it.
    task automatic send_sof_beat(input string what);
        mos_valid = 1'b1;
        mos_sof = 1'b1;
        mos_eol = 1'b0;
        mos_data = {16'($urandom), 32'($urandom)};
        #(core_low_ns / 2.0);
        if (!mos_ready)
            fail($sformatf("%s: mosaic beat with mos_sof not taken at core_clk edge %0d after the reset rise",
                           what, core_cycle + 1 - core_rst_change_cycle));
        @(negedge core_clk);
        drive_idle_mosaic();
    endtask

    // ==================================================================
    // Core-side monitor
    // ==================================================================

    logic         pt_valid_history [4];
    logic [255:0] pt_last_history  [4];
    bit           pt_known_history [4];
    logic [255:0] pt_last_data = '0;
    bit           pt_last_known = 1'b0;
    bit           band_wait_taken = 1'b0;
    logic [213:0] band_wait_beat = '0;
    bit           core_rst_prev = 1'b0;
    bit           core_rst_seen = 1'b1;
    bit           core_reset_applied = 1'b0;

    task automatic compare_band_beat();
        logic [215:0] expected;
        logic [10:0]  row;
        logic [10:0]  col;
        string        bands;
        expected = band_mem[band_index];
        row = expected[213:203];
        col = expected[202:192];
        if (band_row !== row || band_col !== col || band_data !== expected[191:0]) begin
            bands = "";
            for (int b = 0; b < 16; b++)
                if (band_data[12 * b +: 12] !== expected[12 * b +: 12])
                    bands = {bands, $sformatf(" band%0d 0x%03h/0x%03h", b, band_data[12 * b +: 12], expected[12 * b +: 12])};
            band_mismatches++;
            if (band_mismatches <= 5)
                fail($sformatf("beat %0d: got row %0d col %0d, expected row %0d col %0d;%s",
                               band_index, band_row, band_col, row, col, bands));
            else
                error_count++;
        end
    endtask

    always begin
        longint next_edge;
        longint reset_edge;
        @(negedge core_clk);

        // Output back-pressure
        case (ready_mode)
            READY_RANDOM: begin
                if (ready_run == 0) begin
                    ready_level = $urandom_range(0, 2);
                    ready_run = $urandom_range(1, 40);
                end
                ready_run--;
                band_ready = (ready_level == 0) ? 1'b1 : (ready_level == 1) ? 1'b0 : 1'($urandom);
            end
            default: band_ready = 1'b1;
        endcase

        // Pass-through source
        case (pt_mode)
            PT_INVERT: begin
                pt_in_valid = 1'b1;
                pt_in_data = ~pt_in_data;
            end
            default: begin
                pt_in_valid = ($urandom_range(0, 3) != 0);
                for (int i = 0; i < 8; i++)
                    pt_in_data[32 * i +: 32] = $urandom;
            end
        endcase

        #(core_low_ns / 2.0);
        next_edge = core_cycle + 1;
        reset_edge = next_edge - core_rst_change_cycle;

        // Pass-through, two edges from input to output in every cycle
        if (pt_in_valid) begin
            pt_last_data = pt_in_data;
            pt_last_known = 1'b1;
        end
        pt_valid_history[next_edge[1:0]] = pt_in_valid;
        pt_last_history[next_edge[1:0]] = pt_last_data;
        pt_known_history[next_edge[1:0]] = pt_last_known;
        if (next_edge >= 3) begin
            pt_checked++;
            assert (pt_out_valid === pt_valid_history[2'(next_edge - 2)])
            else $error("pt_out_valid %b at edge %0d, pt_in_valid two edges earlier %b",
                        pt_out_valid, next_edge, pt_valid_history[2'(next_edge - 2)]);
            if (pt_known_history[2'(next_edge - 2)])
                assert (pt_out_data === pt_last_history[2'(next_edge - 2)])
                else $error("pt_out_data at edge %0d is %h, expected %h (valid %b)", next_edge, pt_out_data,
                            pt_last_history[2'(next_edge - 2)], pt_out_valid);
        end

        // Control outputs known
        if (x_check_core) begin
            assert (!$isunknown({mos_ready, band_valid})) else $error("mos_ready or band_valid unknown");
            if (band_valid)
                assert (!$isunknown({band_row, band_col, band_data})) else $error("band beat unknown");
        end

        // Reset closure and reopening
        if (!core_rst_n && reset_edge >= MOS_CLOSED_EDGE)
            assert (!mos_ready) else $error("mos_ready high at edge %0d of a core reset", reset_edge);
        if (!core_rst_n && reset_edge >= BAND_CLOSED_EDGE)
            assert (!band_valid) else $error("band_valid high at edge %0d of a core reset", reset_edge);
        if (core_rst_n && core_rst_seen && reset_edge < MOS_OPEN_EDGE)
            assert (!mos_ready) else $error("mos_ready high at edge %0d after the core reset rise", reset_edge);
        if (core_rst_n && core_rst_seen && reset_edge == MOS_OPEN_EDGE)
            assert (mos_ready) else $error("mos_ready low at edge %0d after the core reset rise", reset_edge);
        if (core_rst_n && core_rst_seen && reset_edge < BAND_OPEN_EDGE)
            assert (!band_valid) else $error("band_valid high at edge %0d after the core reset rise", reset_edge);

        // Outputs before the first core reset come from an unknown state
        // and are not judged.
        if (!core_rst_n)
            core_reset_applied = 1'b1;

        // Held beat
        if (band_wait_taken && core_rst_n && core_rst_prev && core_reset_applied)
            assert (band_valid && {band_row, band_col, band_data} === band_wait_beat)
            else $error("band beat row %0d col %0d withdrawn or changed before it was taken",
                        band_wait_beat[213:203], band_wait_beat[202:192]);
        band_wait_taken = band_valid && !band_ready;
        band_wait_beat = {band_row, band_col, band_data};
        core_rst_prev = core_rst_n;

        // Band beats
        if (band_valid && band_ready && band_capture_on) begin
            if (band_index < BAND_DEPTH - 1)
                band_mem[band_index] = {2'b00, band_row, band_col, band_data};
            band_index++;
            band_last_cycle = next_edge;
        end else if (band_valid && band_ready && core_rst_n && core_reset_applied) begin
            if (!band_expect_on)
                fail($sformatf("unexpected band beat row %0d col %0d", band_row, band_col));
            else if (band_index >= band_count)
                fail($sformatf("band beat %0d (row %0d col %0d) beyond the %0d expected",
                               band_index, band_row, band_col, band_count));
            else begin
                compare_band_beat();
                band_index++;
                band_checked++;
                if (band_first_cycle < 0) begin
                    band_first_cycle = next_edge;
                    band_first_time = $realtime;
                end
                band_last_cycle = next_edge;
                band_last_time = $realtime;
            end
        end

        // Input stall
        if (core_rst_n && mos_valid && !mos_ready) begin
            mos_stall_run++;
            if (mos_stall_run > mos_stall_max)
                mos_stall_max = mos_stall_run;
        end else begin
            mos_stall_run = 0;
        end
    end

    // ==================================================================
    // Register-port monitor
    // ==================================================================

    logic        cfg_ack_prev = 1'b0;
    logic        cfg_req_prev = 1'b0;
    logic [31:0] cfg_rdata_prev = '0;
    bit          cfg_rst_seen = 1'b1;

    always begin
        longint next_edge;
        longint reset_edge;
        bit     stable;
        @(negedge cfg_clk);
        #(cfg_period_ns / 4.0);
        next_edge = cfg_cycle + 1;
        reset_edge = next_edge - cfg_rst_change_cycle;
        stable = cfg_rst_n && reset_edge > CFG_OPEN_EDGE + 1;

        if (x_check_cfg) begin
            assert (!$isunknown(cfg_ack)) else $error("cfg_ack unknown");
            if (cfg_ack)
                assert (!$isunknown(cfg_rdata)) else $error("cfg_rdata unknown with cfg_ack");
        end

        // Reset closure and reopening
        if (!cfg_rst_n && reset_edge >= CFG_CLOSED_EDGE)
            assert (!cfg_ack) else $error("cfg_ack high at edge %0d of a cfg reset", reset_edge);
        if (cfg_rst_n && cfg_rst_seen && reset_edge <= CFG_OPEN_EDGE)
            assert (!cfg_ack) else $error("cfg_ack high at edge %0d after the cfg reset rise", reset_edge);

        // Four-phase rules
        if (stable) begin
            if (cfg_ack && !cfg_ack_prev)
                assert (cfg_req_prev) else $error("cfg_ack rose without a request");
            if (!cfg_ack && cfg_ack_prev)
                assert (!cfg_req_prev) else $error("cfg_ack fell while cfg_req was high");
            if (cfg_ack && cfg_ack_prev && cfg_req_prev)
                assert (cfg_rdata === cfg_rdata_prev)
                else $error("cfg_rdata changed from 0x%08h to 0x%08h before cfg_req fell", cfg_rdata_prev, cfg_rdata);
        end
        cfg_ack_prev = cfg_ack;
        cfg_req_prev = cfg_req;
        cfg_rdata_prev = cfg_rdata;
    end

    // ==================================================================
    // Common steps
    // ==================================================================

    task automatic expect_case_beats();
        band_index = 0;
        band_first_cycle = -1;
        band_last_cycle = -1;
        band_expect_on = 1'b1;
    endtask

    task automatic start_stream();
        expect_case_beats();
        fork
            run_stream();
        join_none
        wait (stream_active);
    endtask

    // All expected beats, then a quiet period with no further beat
    task automatic wait_case_done(input longint limit, input longint quiet);
        longint start;
        start = core_cycle;
        while (band_index < band_count && core_cycle - start < limit)
            @(posedge core_clk);
        wait (!stream_active);
        if (band_index != band_count)
            fail($sformatf("case %s: %0d of %0d band beats after %0d cycles, stream %0d of %0d entries sent",
                           case_name, band_index, band_count, limit, stream_beats, mos_count));
        wait_core_cycles(quiet);
    endtask

    task automatic run_case_frame(input longint limit);
        start_stream();
        wait_case_done(limit, 200);
        check_status(status_expected, case_name);
    endtask

    task automatic stop_stream();
        stream_stop = 1'b1;
    endtask

    // Beats taken before a reset count as a checked prefix
    task automatic close_band_check();
        band_prefix_checked += band_index;
        band_checked -= band_index;
        band_expect_on = 1'b0;
    endtask

    // ==================================================================
    // Run: workload
    // ==================================================================

    task automatic test_workload();
        real    cycles_per_pixel;
        longint bound;
        pace_mode = PACE_FULL;
        ready_mode = READY_HIGH;
        pt_mode = PT_INVERT;
        load_case(case_name == "" ? "peak" : case_name);
        initial_reset();
        load_case_registers();
        mos_stall_max = 0;
        run_case_frame(200_000);
        if (band_count > 1) begin
            cycles_per_pixel = real'(band_last_cycle - band_first_cycle) / real'(band_count - 1);
            $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
            $display("FIGURE workload_start_ns %0.1f", band_first_time);
            $display("FIGURE workload_end_ns %0.1f", band_last_time);
            if (cycles_per_pixel > 4.0)
                fail($sformatf("%0.4f cycles per pixel, above 4.0", cycles_per_pixel));
        end
        bound = 12 * case_width - 2 * (case_width / 4) + 128;
        $display("FIGURE mos_stall_cycles %0d", mos_stall_max);
        if (mos_stall_max > bound)
            fail($sformatf("longest mos_ready stall %0d cycles, bound %0d", mos_stall_max, bound));
    endtask

    // ==================================================================
    // Runs: functional cases, back-pressure, edges, back to back, idle
    // ==================================================================

    task automatic test_case_run(input string default_case, input int pace, input int ready, input longint quiet,
                                 input bit mid_frame_writes);
        pace_mode = pace;
        ready_mode = ready;
        pt_mode = PT_RANDOM;
        load_case(case_name == "" ? default_case : case_name);
        initial_reset();
        load_case_registers();
        start_stream();

        // Settings written in mid-frame must not touch the frame in flight
        if (mid_frame_writes) begin
            wait (stream_sof_beats > 0);
            for (int i = 1; i <= 5; i++)
                cfg_write(16'(i), 32'($urandom));
            check_settings("mid-frame settings");
        end

        wait_case_done(400_000, quiet);
        check_status(status_expected, case_name);
    endtask

    // Full rate first, then the same stream with gaps and back-pressure
    task automatic test_b2b();
        test_case_run("b2b", PACE_FULL, READY_HIGH, 200, 1'b0);
        pace_mode = PACE_GAPS;
        ready_mode = READY_RANDOM;
        write_case_registers(1'b1);
        start_stream();
        wait_case_done(400_000, 200);
        check_status(status_expected, {case_name, " with gaps and back-pressure"});
    endtask

    // Each sticky bit clears alone on a write of one, and a zero clears nothing
    task automatic clear_status_bits();
        logic [31:0] remaining;
        remaining = status_expected;
        cfg_write(ADDR_STATUS, 32'h0);
        check_status(remaining, "after a write of zero,");
        for (int b = 0; b < 4; b++) begin
            if (!remaining[b])
                continue;
            cfg_write(ADDR_STATUS, 32'(1) << b);
            remaining[b] = 1'b0;
            check_status(remaining, $sformatf("after a clear of bit %0d,", b));
        end
        check_status(32'h0, "after all clears,");
        if (status_expected == 0)
            fail($sformatf("case %s sets no STATUS bit, so W1C goes untested", case_name));
    endtask

    // ==================================================================
    // Run: sensor rate
    // ==================================================================

    task automatic test_sensor();
        longint bound;
        pace_mode = PACE_SENSOR;
        ready_mode = READY_HIGH;
        pt_mode = PT_RANDOM;
        load_case(case_name == "" ? "sensor" : case_name);
        initial_reset();
        load_case_registers();
        mos_stall_max = 0;
        start_stream();
        wait_case_done(400_000, 200);
        check_status(status_expected, case_name);

        // Tp = 4 W and Tin = 16 W / 4 at one beat every 16 cycles
        bound = 3 * 4 * case_width - 2 * 4 * case_width + 128;
        $display("FIGURE mos_stall_cycles %0d", mos_stall_max);
        $display("longest mos_ready stall %0d cycles, bound %0d", mos_stall_max, bound);
        if (mos_stall_max > bound)
            fail($sformatf("longest mos_ready stall %0d cycles, bound %0d", mos_stall_max, bound));
        if (mos_stall_max == 0)
            fail("no mos_ready stall at all, the line-buffer ring is not exercised");
    endtask

    // ==================================================================
    // Run: register port
    // ==================================================================

    task automatic test_regs();
        logic [31:0] patterns [4];
        logic [15:0] unmapped [8];
        logic [31:0] data;
        logic [15:0] address;
        logic [127:0] saved;
        int          word;
        int          checked;
        int          offset;

        pace_mode = PACE_FULL;
        ready_mode = READY_RANDOM;
        pt_mode = PT_RANDOM;
        load_case(case_name == "" ? "regs" : case_name);
        initial_reset();
        set_cfg_period(CFG_PERIOD_NS);

        // Reset values
        check_settings("reset value");
        check_status(32'h0, "reset value");

        // Every setting written and read back
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'h0000_0000;
        patterns[2] = 32'hA5A5_A5A5;
        patterns[3] = 32'h5A5A_5A5A;
        foreach (patterns[p]) begin
            for (int i = 1; i <= 5; i++)
                cfg_write(16'(i), patterns[p] ^ 32'(i * 32'h0101_0101));
            check_settings($sformatf("pattern %0d", p));
        end
        cfg_write(ADDR_ID, 32'hFFFF_FFFF);
        cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        check_settings("after writes to ID and STATUS");
        check_status(32'h0, "after a write of ones");

        // Unmapped addresses
        unmapped[0] = 16'h0007;
        unmapped[1] = 16'h0008;
        unmapped[2] = 16'h0009;
        unmapped[3] = 16'h000E;
        unmapped[4] = 16'h0401;
        unmapped[5] = 16'h7FFF;
        unmapped[6] = 16'h9003;
        unmapped[7] = 16'hC001;
        foreach (unmapped[i]) begin
            check_read(unmapped[i], 32'h0, "unmapped address");
            cfg_write(unmapped[i], 32'hFFFF_FFFF);
            check_read(unmapped[i], 32'h0, "unmapped address after a write");
        end
        check_settings("after writes to unmapped addresses");

        // Case settings and every eighth weight word, read back. The words
        // cover all banks and phases, and a full load is left to the runs
        // that check frames.
        offset = $urandom_range(0, 7);
        set_cfg_period(load_period_ns);
        checked = 0;
        for (int i = 0; i < regs_count; i++) begin
            address = regs_mem[i][47:32];
            if (address[15] && address[4:2] != 3'(offset))
                continue;
            cfg_write(address, regs_mem[i][31:0]);
        end
        for (int i = 0; i < regs_count; i++) begin
            address = regs_mem[i][47:32];
            if (!address[15] || address[4:2] != 3'(offset))
                continue;
            check_read(address, weight_model[int'(address[11:2])][32 * address[1:0] +: 32], "weight read-back");
            checked++;
        end
        set_cfg_period(CFG_PERIOD_NS);
        check_settings("case settings");
        $display("run regs: %0d weight quarters read back", checked);
        if (checked < 512)
            fail($sformatf("only %0d weight quarters read back", checked));

        // Staging: quarters 0 to 2 from other words, commit on quarter 3,
        // and neither a partial write nor an unmapped alias reaches a bank.
        word = 8 * $urandom_range(0, 127) + offset;
        address = 16'h8000 + 16'(word * 4);
        saved = weight_model[word];
        cfg_write(16'h8000 + 16'(((word + 1) % 1024) * 4) + 16'd0, 32'h1111_0000 ^ 32'($urandom));
        cfg_write(16'h8000 + 16'(((word + 7) % 1024) * 4) + 16'd1, 32'h2222_0000 ^ 32'($urandom));
        cfg_write(address + 16'd2, 32'h3333_0000 ^ 32'($urandom));
        for (int q = 0; q < 4; q++)
            check_read(address + 16'(q), saved[32 * q +: 32], "weight word before its commit");
        cfg_write(16'h9000 + address[11:0], 32'hDEAD_BEEF);
        cfg_write(16'h9003 + address[11:0], 32'hDEAD_BEEF);
        for (int q = 0; q < 4; q++)
            check_read(address + 16'(q), saved[32 * q +: 32], "weight word after unmapped writes");
        cfg_write(address + 16'd3, 32'h4444_0000 ^ 32'($urandom));
        for (int q = 0; q < 4; q++)
            check_read(address + 16'(q), weight_model[word][32 * q +: 32], "committed weight word");
        check_settings("after weight accesses");
    endtask

    // ==================================================================
    // First accesses after a reset
    // ==================================================================

    // Called at the rise of the pins. The cfg access is sampled at the
    // port's opening edge and the mosaic beat is offered for its opening edge.
    task automatic first_accesses(input bit cfg_side, input bit mos_side, input logic [15:0] addr,
                                  input logic [31:0] expected, input string what);
        fork
            if (cfg_side) begin
                wait (cfg_cycle >= cfg_rst_change_cycle + CFG_OPEN_EDGE - 1);
                check_read(addr, expected, {what, ": first register access"});
            end
            if (mos_side) begin
                wait (core_cycle >= core_rst_change_cycle + MOS_OPEN_EDGE - 1);
                @(negedge core_clk);
                send_sof_beat(what);
            end
        join
    endtask

    // ==================================================================
    // Run: core reset in mid-traffic
    // ==================================================================

    // A settings write is issued shortly after the pin falls. It must be
    // acknowledged only after the pin rises, and it must take effect.
    task automatic core_reset_with_request(input real length_ns, input logic [15:0] addr, input logic [31:0] data,
                                           input bit send_beat, input string what);
        logic [31:0] unused;
        bit          acked;
        realtime     ack_time;
        wait_quiet_core_negedge();
        set_core_reset(1'b0);
        fork
            begin
                #(length_ns);
                set_core_reset(1'b1);
                if (send_beat)
                    first_accesses(1'b0, 1'b1, 16'd0, 32'd0, what);
            end
            begin
                #(2.0);
                cfg_access(1'b1, addr, data, unused, acked, ack_time);
            end
        join
        if (!acked)
            fail($sformatf("%s: write issued during the core reset not acknowledged", what));
        else if (ack_time <= core_rst_rise_time)
            fail($sformatf("%s: write issued during the core reset acknowledged at %0t, before the reset ended at %0t",
                           what, ack_time, core_rst_rise_time));
        reset_settings_model();
        if (acked)
            model_write(addr, data);
    endtask

    task automatic test_core_reset(input bit load);
        longint       midpoint;
        logic [15:0]  address;
        int           word;

        pace_mode = PACE_FULL;
        ready_mode = READY_HIGH;
        pt_mode = PT_RANDOM;
        if (load) begin
            load_case(case_name == "" ? "small" : case_name);
            initial_reset();
            load_case_registers();
        end

        // Reset in the middle of the frame's output, then a beat with mos_sof
        // at the opening edge
        midpoint = band_count / 4 + $urandom_range(0, band_count / 2);
        start_stream();
        wait (band_index >= midpoint);
        stop_stream();
        core_reset_with_request(RESET_MIN_NS, ADDR_BLACK, 32'h0000_05A5, 1'b1, "first core reset");
        close_band_check();
        check_settings("after a core reset, with the write issued during it");
        check_status(32'h0, "after a core reset");

        // Staging cleared by a core reset, which also drops the open frame
        word = $urandom_range(0, 1023);
        address = 16'h8000 + 16'(word * 4);
        for (int q = 0; q < 3; q++)
            cfg_write(address + 16'(q), 32'($urandom));
        core_reset_with_request(300.0, ADDR_FRONT, 32'h0000_0C37, 1'b0, "long core reset");
        check_settings("after a long core reset, with the write issued during it");
        cfg_write(address + 16'd3, 32'h7654_3210);
        for (int q = 0; q < 4; q++)
            check_read(address + 16'(q), q == 3 ? 32'h7654_3210 : 32'h0, "weight word committed after a core reset");

        // Weight word back to the case value
        for (int i = 0; i < regs_count; i++)
            if (regs_mem[i][47:34] == address[15:2])
                cfg_write(regs_mem[i][47:32], regs_mem[i][31:0]);

        // Weights kept, settings written again
        write_case_registers(1'b1);
        run_case_frame(400_000);
    endtask

    // ==================================================================
    // Run: cfg reset in each cycle of a handshake
    // ==================================================================

    // The master drops its request one cycle after the pin falls. An
    // acknowledge is legal only before the port closes.
    task automatic cfg_reset_at(input int offset, input bit we, input logic [15:0] addr, input logic [31:0] data,
                                output bit acked, output logic [31:0] rdata);
        realtime ack_time;
        longint  fall_cycle;
        fall_cycle = -1;
        fork
            cfg_access(we, addr, data, rdata, acked, ack_time);
            begin
                wait (cfg_req);
                for (int i = 0; i < offset; i++)
                    @(negedge cfg_clk);
                set_cfg_reset(1'b0);
                fall_cycle = cfg_cycle;
                #(RESET_MIN_NS);
                set_cfg_reset(1'b1);
            end
        join
        if (acked && cfg_last_ack_edge > fall_cycle && cfg_last_ack_edge - fall_cycle >= CFG_CLOSED_EDGE)
            fail($sformatf("offset %0d: cfg_ack at edge %0d after the cfg reset fell", offset,
                           cfg_last_ack_edge - fall_cycle));
    endtask

    task automatic test_cfg_reset();
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        bit          acked;
        bit          cut_acked;
        int          acked_count;

        pace_mode = PACE_FULL;
        ready_mode = READY_RANDOM;
        pt_mode = PT_RANDOM;
        load_case(case_name == "" ? "peak" : case_name);
        initial_reset();
        load_case_registers();
        start_stream();
        wait (stream_sof_beats > 0);

        // Writes cut at each cycle of the handshake, then a read at the
        // opening edge
        acked_count = 0;
        for (int k = 0; k < 14; k++) begin
            old_value = setting_model[3];
            new_value = (old_value + 32'h0000_0123 + 32'(k)) & 32'h0000_0FFF;
            cfg_reset_at(k, 1'b1, ADDR_BLACK, new_value, cut_acked, data);
            acked_count += cut_acked;
            wait (cfg_cycle >= cfg_rst_change_cycle + CFG_OPEN_EDGE - 1);
            cfg_read(ADDR_BLACK, data);
            if (data !== new_value && (data !== old_value || cut_acked))
                fail($sformatf("offset %0d: BLACK reads 0x%08h after a cut write of 0x%08h over 0x%08h (%s)", k,
                               data, new_value, old_value, cut_acked ? "acknowledged" : "not acknowledged"));
            cfg_write(ADDR_BLACK, new_value);
        end
        $display("run cfg_reset: %0d of 14 cut writes acknowledged", acked_count);

        // Reads cut at each cycle of the handshake, then a write at the
        // opening edge
        for (int k = 0; k < 14; k++) begin
            cfg_reset_at(k, 1'b0, ADDR_FRAME_W, 32'd0, cut_acked, data);
            if (cut_acked && data !== setting_model[1])
                fail($sformatf("offset %0d: cut read of FRAME_W acknowledged with 0x%08h, expected 0x%08h", k,
                               data, setting_model[1]));
            new_value = 32'($urandom) & 32'h0000_0FFF;
            wait (cfg_cycle >= cfg_rst_change_cycle + CFG_OPEN_EDGE - 1);
            cfg_write(ADDR_FRONT, new_value);
            check_read(ADDR_FRONT, new_value, $sformatf("offset %0d: write after the cfg reset", k));
        end
        check_settings("after cfg resets");

        wait_case_done(400_000, 200);
        check_status(status_expected, case_name);
    endtask

    // ==================================================================
    // Run: resets together, from random states, in each cycle of a transfer
    // ==================================================================

    task automatic both_resets();
        wait_quiet_core_negedge();
        set_core_reset(1'b0);
        set_cfg_reset(1'b0);
        #(RESET_MIN_NS);
        wait_quiet_core_negedge();
        set_core_reset(1'b1);
        set_cfg_reset(1'b1);
    endtask

    task automatic test_resets(input bit load);
        logic [31:0] data;
        logic [31:0] new_value;
        logic [31:0] value;
        bit          acked;
        realtime     ack_time;
        realtime     fall_time;
        longint      point;

        pace_mode = PACE_GAPS;
        ready_mode = READY_RANDOM;
        pt_mode = PT_RANDOM;
        if (load) begin
            load_case(case_name == "" ? "small" : case_name);
            initial_reset();
            load_case_registers();
        end

        // Both resets at a random point of the frame
        start_stream();
        point = core_cycle + $urandom_range(50, 1500);
        wait (core_cycle >= point);
        stop_stream();
        both_resets();
        reset_settings_model();
        first_accesses(1'b1, 1'b1, ADDR_ID, ID_VALUE, "both resets at a random point");
        close_band_check();
        check_settings("after both resets");
        check_status(32'h0, "after both resets");

        // Core reset alone at a random point of a frame
        write_case_registers(1'b1);
        start_stream();
        point = core_cycle + $urandom_range(50, 1500);
        wait (core_cycle >= point);
        stop_stream();
        wait_quiet_core_negedge();
        set_core_reset(1'b0);
        #(RESET_MIN_NS);
        wait_quiet_core_negedge();
        set_core_reset(1'b1);
        reset_settings_model();
        first_accesses(1'b0, 1'b1, 16'd0, 32'd0, "core reset at a random point");
        close_band_check();
        check_settings("after a core reset at a random point");

        // Core reset alone in each cycle of a settings write
        for (int k = 0; k < 14; k++) begin
            new_value = 32'h0000_0100 + 32'(k * 17);
            fork
                cfg_access(1'b1, ADDR_BLACK, new_value, data, acked, ack_time);
                begin
                    wait (cfg_req);
                    #(k * CFG_PERIOD_NS);
                    wait_quiet_core_negedge();
                    fall_time = $realtime;
                    set_core_reset(1'b0);
                    #(RESET_MIN_NS);
                    set_core_reset(1'b1);
                end
            join
            if (!acked)
                fail($sformatf("offset %0d: write cut by a core reset never acknowledged", k));
            wait_core_cycles(MOS_OPEN_EDGE + 2);
            reset_settings_model();
            cfg_read(ADDR_BLACK, value);
            $display("offset %0d: acknowledged %0.1f ns after the core reset fell, BLACK 0x%03h", k,
                     ack_time - fall_time, value);
            if (ack_time < fall_time) begin
                if (value !== 32'h0)
                    fail($sformatf("offset %0d: write acknowledged before the core reset survived it (0x%08h)", k, value));
            end else if (ack_time > fall_time + RACE_WINDOW_CYCLES * CFG_PERIOD_NS) begin
                if (value !== new_value)
                    fail($sformatf("offset %0d: write pending at the core reset reads 0x%08h, expected 0x%08h", k,
                                   value, new_value));
            end else if (value !== new_value && value !== 32'h0) begin
                fail($sformatf("offset %0d: BLACK reads 0x%08h after a write racing a core reset", k, value));
            end
            setting_model[3] = value;
            for (int i = 0; i <= 5; i++)
                if (i != 3)
                    check_read(16'(i), setting_model[i], $sformatf("offset %0d: after a core reset", k));
        end

        // Both resets in each cycle of a settings write
        for (int k = 0; k < 14; k++) begin
            fork
                cfg_access(1'b1, ADDR_FRONT, 32'h0000_0A00 + 32'(k), data, acked, ack_time);
                begin
                    wait (cfg_req);
                    #(k * CFG_PERIOD_NS);
                    both_resets();
                    reset_settings_model();
                    first_accesses(1'b1, 1'b1, ADDR_FRONT, setting_model[4],
                                   $sformatf("both resets at offset %0d", k));
                end
            join
            check_settings($sformatf("offset %0d: after both resets", k));
        end

        // Full frame after the resets
        both_resets();
        reset_settings_model();
        wait (cfg_cycle >= cfg_rst_change_cycle + CFG_OPEN_EDGE + 2);
        write_case_registers(1'b1);
        run_case_frame(400_000);
    endtask

    // ==================================================================
    // Run: mos_sof at the last beat of a line
    // ==================================================================

    logic [11:0] built_scene [2][8][64];
    int          built_count = 0;

    task automatic put_beat(input int frame, input int row, input int beat, input bit sof, input bit eol);
        logic [47:0] data;
        for (int k = 0; k < 4; k++)
            data[12 * k +: 12] = built_scene[frame][row][4 * beat + k];
        mos_mem[built_count] = {2'b00, eol, sof, data};
        built_count++;
    endtask

    task automatic put_end();
        mos_mem[built_count] = MOS_END;
        mos_count = built_count;
    endtask

    // Frame 1 opens with a beat that carries mos_sof and mos_eol, a short
    // line of four samples.
    task automatic put_second_frame();
        put_beat(1, 0, 0, 1'b1, 1'b1);
        for (int r = 1; r < 8; r++)
            for (int j = 0; j < 16; j++)
                put_beat(1, r, j, 1'b0, j == 15);
    endtask

    // The same two frames twice. First with frame 0 written out in full as
    // the specification repairs it, which gives the expected beats, then
    // with a mos_sof in place of the last beat of line 3 of frame 0.
    task automatic sof_at_line_end();
        logic [11:0] fill;
        longint      start;

        pace_mode = PACE_GAPS;
        ready_mode = READY_RANDOM;
        write_case_registers(1'b1);
        if (setting_model[1] != 32'd64 || setting_model[2] != 32'd8)
            fail("case settings are not a 64 x 8 frame");
        foreach (built_scene[f, r, c])
            built_scene[f][r][c] = 12'($urandom);
        fill = built_scene[0][3][59];

        // Repaired frame 0, then frame 1
        built_count = 0;
        for (int r = 0; r < 8; r++)
            for (int j = 0; j < 16; j++) begin
                if (r >= 4 || (r == 3 && j == 15))
                    for (int k = 0; k < 4; k++)
                        built_scene[0][r][4 * j + k] = fill;
                put_beat(0, r, j, r == 0 && j == 0, j == 15);
            end
        put_second_frame();
        put_end();
        band_expect_on = 1'b0;
        band_index = 0;
        band_capture_on = 1'b1;
        fork
            run_stream();
        join_none
        wait (stream_active);
        start = core_cycle;
        while (band_index < 1024 && core_cycle - start < 100_000)
            @(posedge core_clk);
        wait (!stream_active);
        wait_core_cycles(200);
        band_capture_on = 1'b0;
        if (band_index != 1024)
            fail($sformatf("repaired frames gave %0d band beats, expected 1024", band_index));
        band_count = band_index;
        check_status(32'h1, "repaired frames");
        cfg_write(ADDR_STATUS, 32'hF);

        // Frame 0 cut by mos_sof at the beat that would end line 3
        built_count = 0;
        for (int r = 0; r < 4; r++)
            for (int j = 0; j < 16; j++)
                if (r < 3 || j < 15)
                    put_beat(0, r, j, r == 0 && j == 0, r < 3 && j == 15);
        put_second_frame();
        put_end();
        case_name = "sof at the end of line 3";
        status_expected = 32'h5;
        run_case_frame(100_000);
        $display("run %s: %0d beats of frames cut by mos_sof at a line end checked", test_name, band_count);
    endtask

    // ==================================================================
    // Run: weight accesses during a frame
    // ==================================================================

    // The frame is run twice, quiet and then with weight reads and rewrites
    // of unchanged words from a fast cfg_clk. Each bank access may delay the
    // frame by its one empty slot and no more.
    task automatic weight_traffic();
        longint      start;
        longint      quiet_cycles;
        longint      busy_cycles;
        longint      bank_accesses;
        logic [15:0] address;
        int          quarter;
        int          word;

        pace_mode = PACE_FULL;
        ready_mode = READY_HIGH;
        write_case_registers(1'b1);
        start = core_cycle;
        run_case_frame(400_000);
        quiet_cycles = band_last_cycle - start;

        set_cfg_period(load_period_ns);
        bank_accesses = 0;
        start = core_cycle;
        start_stream();
        while (band_index < band_count) begin
            word = $urandom_range(0, 1023);
            if (!weight_model.exists(word))
                continue;
            address = 16'h8000 + 16'(word * 4);
            if ($urandom_range(0, 1)) begin
                for (int q = 0; q < 4; q++)
                    cfg_write(address + 16'(q), weight_model[word][32 * q +: 32]);
                bank_accesses++;
            end else begin
                for (int i = 0; i < 2; i++) begin
                    quarter = $urandom_range(0, 3);
                    check_read(address + 16'(quarter), weight_model[word][32 * quarter +: 32],
                               "weight read during a frame");
                    bank_accesses++;
                end
            end
        end
        busy_cycles = band_last_cycle - start;
        wait_case_done(400_000, 200);
        check_status(status_expected, {case_name, " with weight accesses"});
        set_cfg_period(CFG_PERIOD_NS);

        $display("run %s: frame took %0d cycles quiet, %0d with %0d bank accesses", test_name, quiet_cycles,
                 busy_cycles, bank_accesses);
        if (bank_accesses < 30)
            fail($sformatf("only %0d bank accesses during the frame", bank_accesses));
        if (busy_cycles > quiet_cycles + bank_accesses + 8)
            fail($sformatf("frame took %0d cycles with %0d bank accesses, %0d without them", busy_cycles,
                           bank_accesses, quiet_cycles));
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    initial begin
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        mos_valid = 1'b0;
        mos_data = '0;
        mos_sof = 1'b0;
        mos_eol = 1'b0;
        band_ready = 1'b0;
        pt_in_valid = 1'b0;
        pt_in_data = '0;
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        reset_settings_model();
        for (int i = 0; i < 4; i++) begin
            pt_valid_history[i] = 1'b0;
            pt_last_history[i] = '0;
            pt_known_history[i] = 1'b0;
        end

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        if (!$value$plusargs("load_ns=%f", load_period_ns))
            load_period_ns = LOAD_PERIOD_NS;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int i = 0; i < 8; i++)
            pt_in_data[32 * i +: 32] = $urandom;

        case (test_name)
            "workload":   test_workload();
            "func": begin
                test_case_run("small", PACE_FULL, READY_HIGH, 5000, 1'b1);
                weight_traffic();
            end
            "idle":       test_case_run("idle", PACE_FULL, READY_HIGH, 5000, 1'b0);
            "stalls":     test_case_run("b2b", PACE_GAPS, READY_RANDOM, 200, 1'b0);
            "network":    test_case_run("network", PACE_GAPS, READY_RANDOM, 200, 1'b0);
            "gain":       test_case_run("gain", PACE_FULL, READY_RANDOM, 200, 1'b0);
            "b2b":        test_b2b();
            "edges": begin
                test_case_run("edges", PACE_GAPS, READY_HIGH, 200, 1'b0);
                clear_status_bits();
                sof_at_line_end();
            end
            "sensor":     test_sensor();
            "regs":       test_regs();
            "core_reset": test_core_reset(1'b1);
            "cfg_reset":  test_cfg_reset();
            "resets": begin
                test_core_reset(1'b1);
                test_resets(1'b0);
            end
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        if (band_checked == 0 && test_name != "regs")
            fail("no band beat was checked");
        finish_run();
    end

endmodule
