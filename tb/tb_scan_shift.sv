// ----------------------------------------------------------------------
// tb_scan_shift.sv    Scan shift through every chain of gorai_dms
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_scan_shift;

    localparam int CHAINS = 21;

    // Longest chain that can be measured, and the random bits shifted
    // beyond the longest chain found
    int depth   = 3000;
    int pattern = 256;
    int seed    = 1;

    logic clk = 1'b0;
    logic scan_en = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // Shift mode: scan_en high, both clocks at 100 MHz. Every functional
    // input is held low and both reset pins high. scan_en rises after a
    // few functional cycles, so that it reaches the flip-flops and clock
    // gates as a signal and not as a constant.
    always #5 clk = ~clk;

    gorai_dms dut (
        .core_clk     (clk),
        .cfg_clk      (clk),
        .core_rst_n   (1'b1),
        .cfg_rst_n    (1'b1),
        .mos_valid    (1'b0),
        .mos_ready    (),
        .mos_data     (48'd0),
        .mos_sof      (1'b0),
        .mos_eol      (1'b0),
        .band_valid   (),
        .band_ready   (1'b0),
        .band_data    (),
        .band_row     (),
        .band_col     (),
        .pt_in_valid  (1'b0),
        .pt_in_data   (256'd0),
        .pt_out_valid (),
        .pt_out_data  (),
        .cfg_req      (1'b0),
        .cfg_we       (1'b0),
        .cfg_addr     (16'd0),
        .cfg_wdata    (32'd0),
        .cfg_rdata    (),
        .cfg_ack      (),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ==================================================================
    // One shift
    // ==================================================================

    // At each falling edge the chain outputs are sampled, then the next
    // bits are driven, so that the rising edge after shifts them in. A
    // bit driven at falling edge n appears at falling edge n + L of a
    // chain of L flip-flops.
    task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
        @(negedge clk);
        sampled = scan_out;
        scan_in = bits;
    endtask

    int length [CHAINS];
    logic polarity [CHAINS];
    int errors [CHAINS];
    int first_error [CHAINS];

    initial begin
        logic [CHAINS-1:0] sampled;
        logic [CHAINS-1:0] steady;
        logic [CHAINS-1:0] sent [$];
        int longest;
        int failures;

        void'($value$plusargs("depth=%d", depth));
        void'($value$plusargs("pattern=%d", pattern));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        repeat (4) shift('0, sampled);
        scan_en = 1'b1;

        // Flush
        repeat (depth) shift('0, sampled);

        // Marker: one high bit after the flush, then low bits. Each chain
        // holds its steady output until the marker arrives.
        shift('1, steady);
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = -1;
            polarity[chain] = steady[chain];
        end
        for (int cycle = 1; cycle <= depth; cycle++) begin
            shift('0, sampled);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] < 0 && sampled[chain] != steady[chain])
                    length[chain] = cycle;
            end
        end

        // Random pattern, long enough that every bit of it passes every
        // flip-flop of the longest chain
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (length[chain] > longest) ? length[chain] : longest;
            errors[chain] = 0;
            first_error[chain] = -1;
        end
        for (int cycle = 0; cycle < longest + pattern; cycle++) begin
            logic [CHAINS-1:0] bits;
            for (int chain = 0; chain < CHAINS; chain++)
                bits[chain] = 1'($urandom);
            shift(bits, sampled);
            sent.push_back(bits);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] > 0 && cycle >= length[chain]) begin
                    if (sampled[chain] != (sent[cycle - length[chain]][chain] ^ polarity[chain])) begin
                        if (errors[chain] == 0)
                            first_error[chain] = cycle - length[chain];
                        errors[chain]++;
                    end
                end
            end
        end

        // ==============================================================
        // Results
        // ==============================================================

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 0) begin
                $display("CHAIN %0d length none polarity - errors - checked 0", chain);
                failures++;
            end else begin
                $display("CHAIN %0d length %0d polarity %0d errors %0d checked %0d first_error %0d",
                    chain, length[chain], polarity[chain], errors[chain],
                    longest + pattern - length[chain], first_error[chain]);
                if (errors[chain] != 0)
                    failures++;
            end
        end
        $display("SHIFT %s: %0d cycles, %0d chain(s) failed", failures ? "FAIL" : "DONE",
            depth * 2 + 1 + longest + pattern, failures);
        $finish;
    end

endmodule
