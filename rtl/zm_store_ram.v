module zm_store_ram (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    wire macro_clk;

    zm_clock_gate clock_gate (
        .clk(clk),
        .enable(ce),
        .test_enable(test_enable),
        .gclk(macro_clk)
    );

    fakeram7_64x256 macro (
        .clk(macro_clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
