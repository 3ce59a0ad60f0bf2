module zm_table_ram (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [63:0]  wdata,
    output wire [63:0]  rdata
);

    wire macro_clk;

    zm_clock_gate clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (test_enable),
        .gclk        (macro_clk)
    );

    fakeram_256x64 macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
