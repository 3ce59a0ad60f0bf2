module zm_counters #(
    parameter EVENT_WIDTH = 5
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   apb_in_reset,
    input  wire [EVENT_WIDTH-1:0] evt_superblocks,
    input  wire [EVENT_WIDTH-1:0] evt_beats_dropped,
    input  wire [EVENT_WIDTH-1:0] evt_sketches_skipped,
    input  wire [EVENT_WIDTH-1:0] evt_prefetches,
    input  wire [EVENT_WIDTH-1:0] evt_prefetches_cancelled,
    input  wire [EVENT_WIDTH-1:0] evt_regions_used,
    input  wire [EVENT_WIDTH-1:0] evt_region_beats_drained,
    input  wire [EVENT_WIDTH-1:0] evt_inserts,
    input  wire [EVENT_WIDTH-1:0] evt_inserts_dropped,
    input  wire [EVENT_WIDTH-1:0] evt_probes,
    input  wire [EVENT_WIDTH-1:0] evt_probes_dropped,
    input  wire [EVENT_WIDTH-1:0] evt_hits,
    input  wire [EVENT_WIDTH-1:0] evt_hits_dropped,
    input  wire [EVENT_WIDTH-1:0] evt_shingle_mismatches,
    input  wire [EVENT_WIDTH-1:0] evt_records,
    input  wire                   count_req,
    output reg                    count_ack,
    output reg  [15*32-1:0]       snapshot
);

    localparam COUNTERS = 15;

    wire [COUNTERS*EVENT_WIDTH-1:0] events = {
        evt_records,
        evt_shingle_mismatches,
        evt_hits_dropped,
        evt_hits,
        evt_probes_dropped,
        evt_probes,
        evt_inserts_dropped,
        evt_inserts,
        evt_region_beats_drained,
        evt_regions_used,
        evt_prefetches_cancelled,
        evt_prefetches,
        evt_sketches_skipped,
        evt_beats_dropped,
        evt_superblocks
    };

    reg [COUNTERS*EVENT_WIDTH-1:0] event_counts;

    // event counts are registered first because they arrive from every unit
    always @(posedge clk) begin
        if (!rst_n)
            event_counts <= {COUNTERS*EVENT_WIDTH{1'b0}};
        else
            event_counts <= events;
    end

    // each counter is split in halves with a registered carry between them to keep the carry
    // chain within a cycle. the true value is {high + carry, low}, which is also the next high
    // half, so the snapshot takes that sum and never misses a pending carry.
    localparam LOW_BITS = 16;
    localparam HIGH_BITS = 32 - LOW_BITS;

    wire [COUNTERS*32-1:0] counts;

    genvar g;
    generate
        for (g = 0; g < COUNTERS; g = g + 1) begin : counter
            reg  [LOW_BITS-1:0]  low;
            reg  [HIGH_BITS-1:0] high;
            reg                  carry;

            wire [LOW_BITS:0]    low_sum = {1'b0, low} + {{(LOW_BITS+1-EVENT_WIDTH){1'b0}}, event_counts[EVENT_WIDTH*g +: EVENT_WIDTH]};
            wire [HIGH_BITS-1:0] high_sum = high + {{(HIGH_BITS-1){1'b0}}, carry};

            always @(posedge clk) begin
                if (!rst_n) begin
                    low <= {LOW_BITS{1'b0}};
                    high <= {HIGH_BITS{1'b0}};
                    carry <= 1'b0;
                end else begin
                    low <= low_sum[LOW_BITS-1:0];
                    high <= high_sum;
                    carry <= low_sum[LOW_BITS];
                end
            end

            assign counts[32*g +: 32] = {high_sum, low};
        end
    endgenerate

    // snapshot handshake
    wire req_sync;

    zm_sync u_req_sync (
        .clk      (clk),
        .data_in  (count_req),
        .data_out (req_sync)
    );

    wire handshake_enable = rst_n & ~apb_in_reset;
    wire snapshot_load = handshake_enable & req_sync & ~count_ack;

    always @(posedge clk) begin
        if (!handshake_enable)
            count_ack <= 1'b0;
        else
            count_ack <= req_sync;
    end

    // no reset, so a main reset never tears a read that the apb side is finishing
    always @(posedge clk) begin
        if (snapshot_load)
            snapshot <= counts;
    end

endmodule
