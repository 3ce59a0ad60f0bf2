module zm_sketch #(
    parameter SKETCH_K = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_enable,

    input  wire                     fp_valid,
    input  wire [255:0]             fp_hash,
    input  wire                     fp_first,
    input  wire                     fp_last,
    input  wire [11:0]              fp_seq,

    input  wire [32*SKETCH_K-1:0]   cfg_salt,

    output reg                      sketch_valid,
    output wire [16*SKETCH_K-1:0]   sketch,
    output reg  [11:0]              sketch_seq
);

    wire gclk;

    reg        level1_valid;
    reg        level1_first;
    reg        level1_last;
    reg [11:0] level1_seq;
    reg        level2_valid;
    reg        level2_first;
    reg        level2_last;
    reg [11:0] level2_seq;
    reg        level3_valid;
    reg        level3_first;
    reg        level3_last;
    reg [11:0] level3_seq;

    // clock runs while a beat or the result pulse is in the pipeline, and during reset
    wire busy = fp_valid | level1_valid | level2_valid | level3_valid | sketch_valid;

    zm_clock_gate clock_gate (
        .clk(clk),
        .enable(busy | ~rst_n),
        .test_enable(test_enable),
        .gclk(gclk)
    );

    // beat control through the tree
    always @(posedge gclk) begin
        if (!rst_n) begin
            level1_valid <= 1'b0;
            level2_valid <= 1'b0;
            level3_valid <= 1'b0;
            sketch_valid <= 1'b0;
        end else begin
            level1_valid <= fp_valid;
            level2_valid <= level1_valid;
            level3_valid <= level2_valid;
            sketch_valid <= level3_valid & level3_last;
        end
    end

    always @(posedge gclk) begin
        level1_first <= fp_first;
        level1_last <= fp_last;
        level1_seq <= fp_seq;
        level2_first <= level1_first;
        level2_last <= level1_last;
        level2_seq <= level1_seq;
        level3_first <= level2_first;
        level3_last <= level2_last;
        level3_seq <= level2_seq;
    end

    always @(posedge gclk) begin
        if (level3_valid)
            sketch_seq <= level3_seq;
    end

    // salted order, whole word in bit 0 and upper half in bit 1
    // The tree holds unsalted values and the salt only picks the winner at the highest differing
    // bit, so no XOR sits in the select path. The sketch output adds the salt back.
    function automatic [1:0] salted_below;
        input [31:0] value;
        input [31:0] other;
        input [31:0] salt;
        reg [31:0] below;
        reg [31:0] equal;
        integer step;
        integer j;
        begin
            equal = ~(value ^ other);
            below = ~equal & ~(value ^ salt);
            for (step = 0; step < 4; step = step + 1) begin
                for (j = 0; j < (16 >> step); j = j + 1) begin
                    below[j] = below[2 * j + 1] | (equal[2 * j + 1] & below[2 * j]);
                    equal[j] = equal[2 * j + 1] & equal[2 * j];
                end
            end
            salted_below = {below[1], below[1] | (equal[1] & below[0])};
        end
    endfunction

    // one salted minimum tree per component
    // on a superblock's first beat only lane 7 has a shingle, so its branch is forced at every level
    // The upper half of a minimum follows the upper-half order alone, because equal upper halves are
    // the same bits. Only the lower half waits for the full compare.
    genvar k;
    generate
        for (k = 0; k < SKETCH_K; k = k + 1) begin : component
            wire [31:0]  salt = cfg_salt[32*k+31:32*k];
            reg  [127:0] level1;
            reg  [63:0]  level2;
            reg  [31:0]  level3;
            reg  [31:0]  running;

            // level 1, lane pairs
            wire [31:0] lane0 = fp_hash[31:0];
            wire [31:0] lane1 = fp_hash[63:32];
            wire [31:0] lane2 = fp_hash[95:64];
            wire [31:0] lane3 = fp_hash[127:96];
            wire [31:0] lane4 = fp_hash[159:128];
            wire [31:0] lane5 = fp_hash[191:160];
            wire [31:0] lane6 = fp_hash[223:192];
            wire [31:0] lane7 = fp_hash[255:224];

            wire [1:0] take1 = salted_below(lane1, lane0, salt);
            wire [1:0] take3 = salted_below(lane3, lane2, salt);
            wire [1:0] take5 = salted_below(lane5, lane4, salt);
            wire [1:0] take7 = salted_below(lane7, lane6, salt) | {2{fp_first}};

            always @(posedge gclk) begin
                level1[31:16] <= take1[1] ? lane1[31:16] : lane0[31:16];
                level1[15:0] <= take1[0] ? lane1[15:0] : lane0[15:0];
                level1[63:48] <= take3[1] ? lane3[31:16] : lane2[31:16];
                level1[47:32] <= take3[0] ? lane3[15:0] : lane2[15:0];
                level1[95:80] <= take5[1] ? lane5[31:16] : lane4[31:16];
                level1[79:64] <= take5[0] ? lane5[15:0] : lane4[15:0];
                level1[127:112] <= take7[1] ? lane7[31:16] : lane6[31:16];
                level1[111:96] <= take7[0] ? lane7[15:0] : lane6[15:0];
            end

            // level 2
            wire [31:0] pair0 = level1[31:0];
            wire [31:0] pair1 = level1[63:32];
            wire [31:0] pair2 = level1[95:64];
            wire [31:0] pair3 = level1[127:96];

            wire [1:0] take_pair1 = salted_below(pair1, pair0, salt);
            wire [1:0] take_pair3 = salted_below(pair3, pair2, salt) | {2{level1_first}};

            always @(posedge gclk) begin
                level2[31:16] <= take_pair1[1] ? pair1[31:16] : pair0[31:16];
                level2[15:0] <= take_pair1[0] ? pair1[15:0] : pair0[15:0];
                level2[63:48] <= take_pair3[1] ? pair3[31:16] : pair2[31:16];
                level2[47:32] <= take_pair3[0] ? pair3[15:0] : pair2[15:0];
            end

            // level 3
            wire [31:0] half0 = level2[31:0];
            wire [31:0] half1 = level2[63:32];

            wire [1:0] take_half1 = salted_below(half1, half0, salt) | {2{level2_first}};

            always @(posedge gclk) begin
                level3[31:16] <= take_half1[1] ? half1[31:16] : half0[31:16];
                level3[15:0] <= take_half1[0] ? half1[15:0] : half0[15:0];
            end

            // running minimum over the superblock
            wire [1:0] take_level3 = salted_below(level3, running, salt);

            always @(posedge gclk) begin
                if (level3_valid & (level3_first | take_level3[1]))
                    running[31:16] <= level3[31:16];
                if (level3_valid & (level3_first | take_level3[0]))
                    running[15:0] <= level3[15:0];
            end

            assign sketch[16*k+15:16*k] = running[15:0] ^ salt[15:0];
        end
    endgenerate

endmodule
