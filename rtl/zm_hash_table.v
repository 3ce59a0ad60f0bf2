module zm_hash_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        clear_written,

    input  wire [1:0]  ins_ce,
    input  wire [1:0]  ins_we,
    input  wire [1:0]  ins_merge,
    input  wire [7:0]  ins_row0,
    input  wire [7:0]  ins_row1,
    input  wire [30:0] ins_entry0,
    input  wire [30:0] ins_entry1,
    input  wire [1:0]  flag_set,
    input  wire [7:0]  flag_row0,
    input  wire [7:0]  flag_row1,
    output wire [511:0] written_flags,

    input  wire [1:0]  lk_valid,
    input  wire [7:0]  lk_row0,
    input  wire [7:0]  lk_row1,
    input  wire [17:0] lk_tag0,
    input  wire [17:0] lk_tag1,
    output reg  [1:0]  lk_hit,
    output reg  [12:0] lk_offset0,
    output reg  [12:0] lk_offset1
);

    wire [15:0] ins_rows = {ins_row1, ins_row0};
    wire [61:0] ins_entries = {ins_entry1, ins_entry0};
    wire [15:0] flag_rows = {flag_row1, flag_row0};
    wire [15:0] lk_rows = {lk_row1, lk_row0};
    wire [35:0] lk_tags = {lk_tag1, lk_tag0};
    wire [25:0] lk_offsets;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : bank_slice
            wire [7:0] ins_row = ins_rows[8*bank +: 8];
            wire [30:0] ins_entry = ins_entries[31*bank +: 31];
            wire [7:0] flag_row = flag_rows[8*bank +: 8];
            wire [7:0] lk_row = lk_rows[8*bank +: 8];
            wire [17:0] lk_tag = lk_tags[18*bank +: 18];

            reg [255:0] written;
            reg lk_pending;
            reg lk_row_written;
            reg [17:0] lk_tag_held;
            wire [63:0] rdata;

            // read-modify-write merge
            // This path runs from the macro output back into the same macro's write data in one
            // cycle, so it is kept to one tag compare and one 2:1 select.
            wire way0_same_tag = rdata[31] & (rdata[30:13] == ins_entry[30:13]);
            wire [31:0] kept_way = way0_same_tag ? rdata[63:32] : rdata[31:0];
            wire [31:0] upper_way = ins_merge[bank] ? kept_way : 32'd0;
            wire [63:0] wdata = {upper_way, 1'b1, ins_entry};

            // port select
            // The builder and the probe never use one table at the same time, so the insert port
            // takes the macro whenever it asks for it.
            wire macro_ce = ins_ce[bank] | lk_valid[bank];
            wire macro_we = ins_ce[bank] & ins_we[bank];
            wire [7:0] macro_addr = ins_ce[bank] ? ins_row : lk_row;

            zm_table_ram ram (
                .clk         (clk),
                .test_enable (test_enable),
                .ce          (macro_ce),
                .we          (macro_we),
                .addr        (macro_addr),
                .wdata       (wdata),
                .rdata       (rdata)
            );

            assign written_flags[256*bank +: 256] = written;

            // written flags
            // A flag is set in the cycle after its macro write, from the builder's registered
            // row, to keep the row decode off the insert decision path.
            always @(posedge clk) begin
                if (!rst_n || clear_written)
                    written <= 256'd0;
                else if (flag_set[bank])
                    written[flag_row] <= 1'b1;
            end

            // lookup request stage
            always @(posedge clk) begin
                if (!rst_n)
                    lk_pending <= 1'b0;
                else
                    lk_pending <= lk_valid[bank] & ~ins_ce[bank];
            end

            always @(posedge clk) begin
                lk_row_written <= written[lk_row] | (flag_set[bank] & (flag_row == lk_row));
                lk_tag_held <= lk_tag;
            end

            // compare in the macro read cycle
            wire hit0 = lk_pending & lk_row_written & rdata[31] & (rdata[30:13] == lk_tag_held);
            wire hit1 = lk_pending & lk_row_written & rdata[63] & (rdata[62:45] == lk_tag_held);

            always @(posedge clk) begin
                if (!rst_n)
                    lk_hit[bank] <= 1'b0;
                else
                    lk_hit[bank] <= hit0 | hit1;
            end

            assign lk_offsets[13*bank +: 13] = hit0 ? rdata[12:0] : rdata[44:32];
        end
    endgenerate

    always @(posedge clk) begin
        lk_offset0 <= lk_offsets[12:0];
        lk_offset1 <= lk_offsets[25:13];
    end

endmodule
