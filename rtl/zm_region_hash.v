module zm_region_hash (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [4:0]   cfg_anchor_mask,

    input  wire         beat_valid,
    input  wire         beat_table,
    input  wire [8:0]   beat_index,
    input  wire [127:0] beat_data,

    output reg          anchor_valid,
    output reg          anchor_table,
    output reg  [8:0]   anchor_beat,
    output reg  [15:0]  anchor,
    output reg  [431:0] anchor_hash,
    output wire [1:0]   hash_pending
);

    reg [55:0] tail;
    reg hash_valid;
    reg hash_table;
    reg [8:0] hash_beat;
    reg [511:0] lane_hash;
    reg [31:0] last_hash;

    // shingles over the last seven bytes of the previous beat and this beat
    wire [183:0] window = {beat_data, tail};
    wire [511:0] lane_value;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : hash_lane
            zm_shingle_hash shingle_hash (
                .shingle (window[8*lane +: 64]),
                .hash    (lane_value[32*lane +: 32])
            );
        end
    endgenerate

    // hash stage
    // The data registers load every cycle. Beat data only changes on a written beat, so tail and
    // last_hash always hold the previous beat of the region.
    always @(posedge clk) begin
        if (!rst_n)
            hash_valid <= 1'b0;
        else
            hash_valid <= beat_valid;
    end

    always @(posedge clk) begin
        tail <= beat_data[127:72];
        hash_table <= beat_table;
        hash_beat <= beat_index;
        lane_hash <= lane_value;
        last_hash <= lane_hash[511:480];
    end

    // anchor rule
    wire [543:0] previous_hash = {lane_hash, last_hash};
    wire first_beat = (hash_beat == 9'd0);
    reg [15:0] anchor_next;
    reg [431:0] anchor_hash_next;
    integer l;

    always @* begin
        for (l = 0; l < 16; l = l + 1) begin
            anchor_next[l] = hash_valid
                & (~first_beat | (l >= 7))
                & ~|(lane_hash[32*l+27 +: 5] & cfg_anchor_mask)
                & ((first_beat & (l == 7)) | (lane_hash[32*l +: 32] != previous_hash[32*l +: 32]));
            anchor_hash_next[27*l +: 27] = lane_hash[32*l +: 27];
        end
    end

    // anchor stage
    always @(posedge clk) begin
        if (!rst_n)
            anchor_valid <= 1'b0;
        else
            anchor_valid <= hash_valid;
    end

    always @(posedge clk) begin
        anchor_table <= hash_table;
        anchor_beat <= hash_beat;
        anchor <= anchor_next;
        anchor_hash <= anchor_hash_next;
    end

    assign hash_pending[0] = (hash_valid & ~hash_table) | (anchor_valid & ~anchor_table);
    assign hash_pending[1] = (hash_valid & hash_table) | (anchor_valid & anchor_table);

endmodule
