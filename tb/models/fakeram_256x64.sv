// ----------------------------------------------------------------------
// fakeram_256x64.sv    Simulation model of the fakeram_256x64 macro
// ----------------------------------------------------------------------

module fakeram_256x64 (
    input  logic              clk,
    input  logic              ce_in,
    input  logic              we_in,
    input  logic [7:0]        addr_in,
    input  logic [63:0]       wd_in,
    output logic [63:0]       rd_out
);

    logic [63:0] mem [0:255];

    // Read data is unknown in any cycle after one without a read.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
