module zm_shingle_hash (
    input  wire [63:0] shingle,
    output wire [31:0] hash
);

    // crc-32c, reflected, zero start, no final inversion
    function [31:0] crc32c_column;
        input integer position;
        integer bit_index;
        reg [31:0] crc;
        begin
            crc = 32'd0;
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                crc = crc ^ ((bit_index == position) ? 32'd1 : 32'd0);
                crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
            end
            crc32c_column = crc;
        end
    endfunction

    // input bits that feed one hash bit
    function [63:0] crc32c_row;
        input integer hash_bit;
        integer position;
        reg [31:0] column;
        begin
            crc32c_row = 64'd0;
            for (position = 0; position < 64; position = position + 1) begin
                column = crc32c_column(position);
                crc32c_row[position] = column[hash_bit];
            end
        end
    endfunction

    genvar hash_bit;
    generate
        for (hash_bit = 0; hash_bit < 32; hash_bit = hash_bit + 1) begin : g_bit
            localparam [63:0] ROW = crc32c_row(hash_bit);
            assign hash[hash_bit] = ^(shingle & ROW);
        end
    endgenerate

endmodule
