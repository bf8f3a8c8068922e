// SRAM macro with free read data

// The proof leaves the read data free, so that it covers any contents.
// The miter makes both copies read the same data.
module fakeram_256x128 (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [127:0] rd_out
);

endmodule
