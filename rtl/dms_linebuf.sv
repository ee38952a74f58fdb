// ----------------------------------------------------------------------
// dms_linebuf.sv    Six line buffers used as a ring
// ----------------------------------------------------------------------

module dms_linebuf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // writer side
    input  logic         line_claim,
    output logic [2:0]   write_buffer,
    output logic         buffer_free,
    input  logic         store_valid,
    input  logic [2:0]   store_buffer,
    input  logic [7:0]   store_address,
    input  logic [63:0]  store_data,
    input  logic         store_line_end,

    // reader side
    input  logic [5:0]   read_mask,
    input  logic [7:0]   read_address,
    output logic [383:0] read_data,
    input  logic [2:0]   release_count,
    output logic [2:0]   release_buffer,
    output logic [2:0]   stored_rows
);

    // ==================================================================
    // Ring roles
    // ==================================================================

    logic [2:0] held_rows;
    logic [2:0] held_kept;
    logic [2:0] held_claimed;
    logic [3:0] release_sum;

    // A line claim arrives late in the cycle, so it only selects between
    // two counts prepared from registers.
    assign held_kept = held_rows - release_count;
    assign held_claimed = held_kept + 3'd1;
    assign release_sum = {1'b0, release_buffer} + {1'b0, release_count};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_rows      <= 3'd0;
            stored_rows    <= 3'd0;
            write_buffer   <= 3'd0;
            release_buffer <= 3'd0;
            buffer_free    <= 1'b0;
        end else begin
            if (line_claim) begin
                held_rows   <= held_claimed;
                buffer_free <= held_claimed != 3'd6;
            end else begin
                held_rows   <= held_kept;
                buffer_free <= held_kept != 3'd6;
            end
            stored_rows <= stored_rows + 3'(store_valid && store_line_end) - release_count;

            if (line_claim) begin
                if (write_buffer == 3'd5)
                    write_buffer <= 3'd0;
                else
                    write_buffer <= write_buffer + 3'd1;
            end

            if (release_sum >= 4'd6)
                release_buffer <= 3'(release_sum - 4'd6);
            else
                release_buffer <= release_sum[2:0];
        end
    end

    // ==================================================================
    // Memories
    // ==================================================================

    logic [5:0] read_last;

    always_ff @(posedge clk) begin
        if (!rst_n)
            read_last <= 6'd0;
        else
            read_last <= read_mask;
    end

    for (genvar b = 0; b < 6; b++) begin : g_buffer
        logic        write_here;
        logic        select;
        logic [7:0]  address;
        logic [63:0] memory_data;
        logic        read_clk;
        logic [63:0] read_word;

        // A buffer being written is never read, so one port serves both.
        assign write_here = store_valid && store_buffer == 3'(b);
        assign select = write_here || read_mask[b];
        assign address = write_here ? store_address : read_address;

        dms_sram_256x64 u_sram (
            .clk   (clk),
            .ce    (select),
            .we    (write_here),
            .addr  (address),
            .wdata (store_data),
            .rdata (memory_data)
        );

        dms_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_last[b]),
            .test_enable (scan_en),
            .gated_clk   (read_clk)
        );

        always_ff @(posedge read_clk) begin
            read_word <= memory_data;
        end

        assign read_data[64*b +: 64] = read_word;
    end

endmodule
