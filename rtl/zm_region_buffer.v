module zm_region_buffer (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         wr_en,
    input  wire [8:0]   wr_beat,
    input  wire [127:0] wr_data,
    input  wire         rd_en,
    input  wire [7:0]   rd_addr_even,
    input  wire [7:0]   rd_addr_odd,
    output wire [255:0] rd_data
);

    // even beats go to the even macro, odd beats to the odd macro
    wire write_even = wr_en & ~wr_beat[0];
    wire write_odd = wr_en & wr_beat[0];

    // a write takes its macro for the cycle; the other macro can still serve the read
    zm_region_ram even_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (write_even | rd_en),
        .we          (write_even),
        .addr        (write_even ? wr_beat[8:1] : rd_addr_even),
        .wdata       (wr_data),
        .rdata       (rd_data[127:0])
    );

    zm_region_ram odd_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (write_odd | rd_en),
        .we          (write_odd),
        .addr        (write_odd ? wr_beat[8:1] : rd_addr_odd),
        .wdata       (wr_data),
        .rdata       (rd_data[255:128])
    );

endmodule
