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

    // one salted minimum tree per component
    // on a superblock's first beat only lane 7 has a shingle, so its branch is forced at every level
    genvar k;
    genvar lane;
    generate
        for (k = 0; k < SKETCH_K; k = k + 1) begin : component
            wire [31:0]  salt = cfg_salt[32*k+31:32*k];
            wire [255:0] salted;
            reg  [127:0] level1;
            reg  [63:0]  level2;
            reg  [31:0]  level3;
            reg  [31:0]  running;

            for (lane = 0; lane < 8; lane = lane + 1) begin : salting
                assign salted[32*lane+31:32*lane] = fp_hash[32*lane+31:32*lane] ^ salt;
            end

            // level 1, lane pairs
            wire [31:0] lane0 = salted[31:0];
            wire [31:0] lane1 = salted[63:32];
            wire [31:0] lane2 = salted[95:64];
            wire [31:0] lane3 = salted[127:96];
            wire [31:0] lane4 = salted[159:128];
            wire [31:0] lane5 = salted[191:160];
            wire [31:0] lane6 = salted[223:192];
            wire [31:0] lane7 = salted[255:224];

            always @(posedge gclk) begin
                level1[31:0] <= (lane1 < lane0) ? lane1 : lane0;
                level1[63:32] <= (lane3 < lane2) ? lane3 : lane2;
                level1[95:64] <= (lane5 < lane4) ? lane5 : lane4;
                level1[127:96] <= (fp_first | (lane7 < lane6)) ? lane7 : lane6;
            end

            // level 2
            wire [31:0] pair0 = level1[31:0];
            wire [31:0] pair1 = level1[63:32];
            wire [31:0] pair2 = level1[95:64];
            wire [31:0] pair3 = level1[127:96];

            always @(posedge gclk) begin
                level2[31:0] <= (pair1 < pair0) ? pair1 : pair0;
                level2[63:32] <= (level1_first | (pair3 < pair2)) ? pair3 : pair2;
            end

            // level 3
            wire [31:0] half0 = level2[31:0];
            wire [31:0] half1 = level2[63:32];

            always @(posedge gclk) begin
                level3 <= (level2_first | (half1 < half0)) ? half1 : half0;
            end

            // running minimum over the superblock
            always @(posedge gclk) begin
                if (level3_valid & (level3_first | (level3 < running)))
                    running <= level3;
            end

            assign sketch[16*k+15:16*k] = running[15:0];
        end
    endgenerate

endmodule
