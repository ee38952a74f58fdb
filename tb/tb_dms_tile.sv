// ----------------------------------------------------------------------
// tb_dms_tile.sv    Self-checking testbench of dms_tile at its ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_dms_tile;

    // ==================================================================
    // Constants
    // ==================================================================

    localparam int LANES   = 32;
    localparam int NEURONS = 16;
    localparam int WORDS   = 32;
    localparam int INPUTS  = 32;
    localparam int GROUPS  = 24;
    localparam int LATENCY = 6;
    localparam int QUEUE   = 64;

    // ==================================================================
    // Ports
    // ==================================================================

    logic         core_clk;
    logic         rst_n;
    logic [255:0] wgt_data;
    logic         ctl_valid;
    logic [1:0]   ctl_layer;
    logic [3:0]   ctl_step;
    logic         ctl_first;
    logic         ctl_last;
    logic [15:0]  win_data;
    logic [4:0]   set_shift1;
    logic [4:0]   set_shift2;
    logic [4:0]   set_shift3;
    logic [2:0]   set_res_gain;
    logic [191:0] res_data;
    logic         scan_en;
    logic [1:0]   scan_in;
    logic [1:0]   scan_out;

    dms_tile dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .wgt_data     (wgt_data),
        .ctl_valid    (ctl_valid),
        .ctl_layer    (ctl_layer),
        .ctl_step     (ctl_step),
        .ctl_first    (ctl_first),
        .ctl_last     (ctl_last),
        .win_data     (win_data),
        .set_shift1   (set_shift1),
        .set_shift2   (set_shift2),
        .set_shift3   (set_shift3),
        .set_res_gain (set_res_gain),
        .res_data     (res_data),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ==================================================================
    // Run state
    // ==================================================================

    int     seed = 1;
    int     error_count = 0;
    longint edge_count = 0;
    longint watchdog_cycles = 200_000;
    real    period_ns = 0.9469;

    // Groups of the current frame: inputs, weights and expected bands
    logic [7:0]   group_inputs  [GROUPS][INPUTS];
    logic [255:0] group_weights [GROUPS][WORDS];
    logic [191:0] group_bands   [GROUPS];

    // Expected res_data and the edge from which it holds
    logic [191:0] expected_value [QUEUE];
    longint       expected_edge  [QUEUE];
    int           expected_head = 0;
    int           expected_tail = 0;
    logic [191:0] expected_now = '0;
    bit           expected_known = 1'b0;
    longint       results_checked = 0;
    longint       cycles_checked = 0;

    // Slot traffic
    int     gap_percent = 30;
    bit     layer0_slots = 1'b0;
    longint layer0_count = 0;
    bit     reset_now = 1'b0;
    bit     slot_in_reset = 1'b0;
    bit     weight_pending = 1'b0;
    logic [255:0] weight_next = '0;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 20)
            $display("BENCH FAIL tile: %s (edge %0d, %0t)", message, edge_count, $realtime);
    endfunction

    // ==================================================================
    // Clock and watchdog
    // ==================================================================

    initial begin
        core_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.9469;
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            edge_count = edge_count + 1;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (edge_count > watchdog_cycles) begin
            fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
            $display("BENCH FAIL tile: %0d errors", error_count);
            $finish;
        end
    end

    // ==================================================================
    // Reference network
    // ==================================================================

    function automatic int signed weight_of(input logic [255:0] word, input int lane);
        return int'($signed(word[8 * lane +: 8]));
    endfunction

    function automatic int signed requantize(input longint signed total, input int shift);
        longint signed rounded;
        rounded = (shift > 0) ? total + (longint'(1) <<< (shift - 1)) : total;
        return int'(rounded >>> shift);
    endfunction

    function automatic int clamp(input int signed value, input int high);
        if (value < 0)
            return 0;
        if (value > high)
            return high;
        return value;
    endfunction

    // Inputs 29 to 31 are signed, the rest unsigned
    function automatic logic [191:0] network(input int g, input int shift1, input int shift2, input int shift3,
                                             input int gain);
        int           x [INPUTS];
        int           h1 [NEURONS];
        int           h2 [NEURONS];
        int           residual;
        longint       total;
        logic [191:0] bands;
        for (int i = 0; i < INPUTS; i++)
            x[i] = (i >= 29) ? int'($signed(group_inputs[g][i])) : int'(group_inputs[g][i]);
        for (int n = 0; n < NEURONS; n++) begin
            total = 0;
            for (int i = 0; i < 32; i++)
                total += weight_of(group_weights[g][i / 2], n + 16 * (i % 2)) * x[i];
            h1[n] = clamp(requantize(total, shift1), 255);
        end
        for (int n = 0; n < NEURONS; n++) begin
            total = 0;
            for (int i = 0; i < 16; i++)
                total += weight_of(group_weights[g][16 + i / 2], n + 16 * (i % 2)) * h1[i];
            h2[n] = clamp(requantize(total, shift2), 255);
        end
        residual = (x[25] + x[26] + x[27] + x[28]) * gain;
        for (int n = 0; n < NEURONS; n++) begin
            total = 0;
            for (int i = 0; i < 16; i++)
                total += weight_of(group_weights[g][24 + i / 2], n + 16 * (i % 2)) * h2[i];
            bands[12 * n +: 12] = 12'(clamp(requantize(total, shift3) + residual, 4095));
        end
        return bands;
    endfunction

    // ==================================================================
    // Stimulus
    // ==================================================================

    // A window of the specification's ranges: samples and means 0 to 255,
    // differences within +-64
    task automatic make_group(input int g, input int style);
        for (int i = 0; i < 25; i++)
            case (style)
                0:       group_inputs[g][i] = 8'($urandom);
                1:       group_inputs[g][i] = 8'(255 - $urandom_range(0, 15));
                default: group_inputs[g][i] = 8'($urandom_range(0, 120));
            endcase
        for (int i = 25; i < 29; i++)
            group_inputs[g][i] = 8'($urandom_range(0, 255));
        for (int i = 29; i < 32; i++)
            group_inputs[g][i] = 8'($urandom_range(0, 128) - 64);
        for (int w = 0; w < WORDS; w++)
            for (int l = 0; l < LANES; l++)
                case (style)
                    1:       group_weights[g][w][8 * l +: 8] = $urandom_range(0, 1) ? 8'h7F : 8'h80;
                    default: group_weights[g][w][8 * l +: 8] = 8'($urandom);
                endcase
    endtask

    task automatic junk_control();
        ctl_valid = 1'b0;
        ctl_layer = 2'($urandom);
        ctl_step = 4'($urandom);
        ctl_first = 1'($urandom);
        ctl_last = 1'($urandom);
        win_data = 16'($urandom);
    endtask

    // One cycle: the control word for the next edge, and the weight word of
    // the previous cycle's slot
    task automatic drive_cycle(input bit valid, input int layer, input int step, input bit first, input bit last,
                               input logic [15:0] window, input logic [255:0] weight);
        wgt_data = weight_pending ? weight_next : {8{$urandom}};
        if (valid) begin
            ctl_valid = 1'b1;
            ctl_layer = 2'(layer);
            ctl_step = 4'(step);
            ctl_first = first;
            ctl_last = last;
            win_data = (layer == 1) ? window : 16'($urandom);
        end else begin
            junk_control();
        end
        rst_n = !reset_now;
        weight_pending = valid;
        weight_next = weight;
        @(negedge core_clk);
    endtask

    task automatic empty_slots(input int count);
        for (int i = 0; i < count; i++)
            drive_cycle(1'b0, 0, 0, 1'b0, 1'b0, '0, '0);
    endtask

    task automatic gaps();
        while ($urandom_range(0, 99) < gap_percent)
            drive_cycle(1'b0, 0, 0, 1'b0, 1'b0, '0, '0);
    endtask

    // A layer-0 slot is taken but is not one of the sequencer's, and the
    // tile must change no output for it.
    task automatic maybe_layer0();
        if (layer0_slots && $urandom_range(0, 3) == 0) begin
            drive_cycle(1'b1, 0, $urandom_range(0, 15), 1'($urandom), 1'b1, 16'($urandom), {8{$urandom}});
            layer0_count++;
        end
    endtask

    task automatic run_layer(input int g, input int layer, input bit cut, input int shift1, input int shift2,
                             input int shift3, input int gain);
        int steps;
        int base;
        logic [15:0] window;
        steps = (layer == 1) ? 16 : 8;
        base = (layer == 1) ? 0 : (layer == 2) ? 16 : 24;
        for (int k = 0; k < steps; k++) begin
            gaps();
            window = {group_inputs[g][2 * k + 1], group_inputs[g][2 * k]};
            if (layer == 3 && k == steps - 1) begin
                if (cut) begin
                    reset_now = 1'b1;
                end else begin
                    expected_value[expected_tail % QUEUE] = network(g, shift1, shift2, shift3, gain);
                    expected_edge[expected_tail % QUEUE] = edge_count + 1 + LATENCY;
                    expected_tail++;
                    results_checked++;
                end
            end
            drive_cycle(1'b1, layer, k, k == 0, k == steps - 1, window, group_weights[g][base + k]);
        end
    endtask

    // One frame of groups in the sequencer's period order, then the flush
    // period and three quiet cycles for the settings. With cut set, a core
    // reset falls on the edge that samples a layer-3 slot's last step.
    task automatic run_frame(input int count, input int style, input int cut_group);
        int shift1;
        int shift2;
        int shift3;
        int gain;
        shift1 = (style == 1) ? $urandom_range(0, 3) : $urandom_range(8, 11);
        shift2 = (style == 1) ? $urandom_range(0, 3) : $urandom_range(7, 10);
        shift3 = (style == 1) ? $urandom_range(0, 2) : $urandom_range(4, 12);
        gain = $urandom_range(0, 7);
        set_shift1 = 5'(shift1);
        set_shift2 = 5'(shift2);
        set_shift3 = 5'(shift3);
        set_res_gain = 3'(gain);
        for (int g = 0; g < count; g++)
            make_group(g, style);

        // The layer-3 slots of the first period and the layer-1 slots of the
        // flush period stay as empty slots, as the sequencer issues them,
        // because a layer reads the hidden outputs of the layer before only
        // six edges after that layer's last slot.
        for (int n = 0; n <= count; n++) begin
            if (n < count)
                run_layer(n, 1, 1'b0, shift1, shift2, shift3, gain);
            else
                empty_slots(16);
            maybe_layer0();
            if (n > 0)
                run_layer(n - 1, 3, n - 1 == cut_group, shift1, shift2, shift3, gain);
            else
                empty_slots(8);
            if (reset_now)
                break;
            maybe_layer0();
            if (n < count)
                run_layer(n, 2, 1'b0, shift1, shift2, shift3, gain);
        end

        // Reset held with valid slots offered, none of which may be taken
        if (reset_now) begin
            for (int i = 0; i < 12; i++)
                drive_cycle(1'b1, $urandom_range(1, 3), $urandom_range(0, 15), 1'($urandom), 1'($urandom),
                            16'($urandom), {8{$urandom}});
            reset_now = 1'b0;
        end
        empty_slots(3 + LATENCY);
    endtask

    // ==================================================================
    // Output monitor
    // ==================================================================

    // res_data changes exactly at the expected edge and holds otherwise
    always @(negedge core_clk) begin
        #(period_ns / 4.0);
        while (expected_head != expected_tail && expected_edge[expected_head % QUEUE] <= edge_count) begin
            expected_now = expected_value[expected_head % QUEUE];
            expected_known = 1'b1;
            expected_head++;
        end
        if (expected_known) begin
            cycles_checked++;
            if (res_data !== expected_now) begin
                string bands;
                bands = "";
                for (int b = 0; b < NEURONS; b++)
                    if (res_data[12 * b +: 12] !== expected_now[12 * b +: 12])
                        bands = {bands, $sformatf(" band%0d 0x%03h/0x%03h", b, res_data[12 * b +: 12],
                                                  expected_now[12 * b +: 12])};
                fail($sformatf("res_data after edge %0d:%s", edge_count, bands));
            end
        end
        if (scan_out !== 2'b00)
            fail($sformatf("scan_out is %b", scan_out));
    end

    // ==================================================================
    // Main
    // ==================================================================

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        wgt_data = '0;
        set_shift1 = 5'd8;
        set_shift2 = 5'd8;
        set_shift3 = 5'd6;
        set_res_gain = 3'd4;
        junk_control();

        // Reset from power-up
        repeat (8) @(negedge core_clk);
        reset_now = 1'b0;

        // Plain frames, back to back and with gaps
        gap_percent = 0;
        run_frame(GROUPS, 0, -1);
        gap_percent = 30;
        run_frame(GROUPS, 2, -1);

        // Sums past 16 bits after the shift
        run_frame(GROUPS / 2, 1, -1);

        // Layer-0 slots between layers
        layer0_slots = 1'b1;
        run_frame(GROUPS, 0, -1);
        layer0_slots = 1'b0;

        // Core reset on the last layer-3 step, then a fresh frame
        run_frame(GROUPS / 2, 0, $urandom_range(2, GROUPS / 2 - 2));
        run_frame(GROUPS / 2, 2, -1);

        repeat (20) @(negedge core_clk);
        $display("FIGURE cycles %0d", edge_count);
        $display("run tile: %0d results, %0d cycles of res_data checked, %0d layer-0 slots", results_checked,
                 cycles_checked, layer0_count);
        if (results_checked < 4 * GROUPS)
            fail($sformatf("only %0d results", results_checked));
        if (error_count != 0)
            $display("BENCH FAIL tile: %0d errors", error_count);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
