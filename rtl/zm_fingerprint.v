module zm_fingerprint (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         beat_valid,
    input  wire [63:0]  beat_data,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire [11:0]  beat_seq,
    input  wire [9:0]   beat_index,

    input  wire [4:0]   cfg_anchor_mask,

    output reg          fp_valid,
    output reg  [255:0] fp_hash,
    output wire [7:0]   fp_shingle_ok,
    output reg  [7:0]   fp_anchor,
    output reg          fp_first,
    output reg          fp_last,
    output reg  [11:0]  fp_seq,
    output reg  [9:0]   fp_beat
);

    reg  [55:0]  previous_bytes;
    reg  [255:0] hash;
    reg          hash_valid;
    reg          hash_first;
    reg          hash_last;
    reg  [11:0]  hash_seq;
    reg  [9:0]   hash_beat;
    reg  [31:0]  previous_hash;

    wire [119:0] window = {beat_data, previous_bytes};
    wire [255:0] lane_hash;

    // last seven bytes of the previous beat
    always @(posedge clk) begin
        if (beat_valid)
            previous_bytes <= beat_data[63:8];
    end

    // lane l hashes the shingle that ends at byte l of the beat
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            zm_shingle_hash shingle_hash (
                .shingle(window[8*lane+63:8*lane]),
                .hash(lane_hash[32*lane+31:32*lane])
            );
        end
    endgenerate

    // hash stage
    always @(posedge clk) begin
        hash <= lane_hash;
        hash_first <= beat_first;
        hash_last <= beat_last;
        hash_seq <= beat_seq;
        hash_beat <= beat_index;
    end

    always @(posedge clk) begin
        if (!rst_n)
            hash_valid <= 1'b0;
        else
            hash_valid <= beat_valid;
    end

    // lane 7 of the previous beat, for the first lane's comparison
    always @(posedge clk) begin
        if (hash_valid)
            previous_hash <= hash[255:224];
    end

    // anchor rule
    wire [255:0] earlier_hash = {hash[223:0], previous_hash};
    wire [7:0]   anchor;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : anchors
            wire [31:0] this_hash = hash[32*lane+31:32*lane];
            wire [31:0] last_hash = earlier_hash[32*lane+31:32*lane];
            wire        mask_clear = ~|(this_hash[31:27] & cfg_anchor_mask);
            wire        differs = |(this_hash ^ last_hash);
            if (lane == 7) begin : last_lane
                assign anchor[lane] = hash_valid & mask_clear & (hash_first | differs);
            end else begin : other_lane
                assign anchor[lane] = hash_valid & mask_clear & ~hash_first & differs;
            end
        end
    endgenerate

    // output stage
    always @(posedge clk) begin
        fp_hash <= hash;
        fp_anchor <= anchor;
        fp_first <= hash_first;
        fp_last <= hash_last;
        fp_seq <= hash_seq;
        fp_beat <= hash_beat;
    end

    always @(posedge clk) begin
        if (!rst_n)
            fp_valid <= 1'b0;
        else
            fp_valid <= hash_valid;
    end

    assign fp_shingle_ok = {1'b1, {7{~fp_first}}};

endmodule
