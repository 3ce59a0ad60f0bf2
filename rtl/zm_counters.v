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
    reg [COUNTERS*32-1:0]          counts;
    integer                        index;

    // event counts are registered first because they arrive from every unit
    always @(posedge clk) begin
        if (!rst_n)
            event_counts <= {COUNTERS*EVENT_WIDTH{1'b0}};
        else
            event_counts <= events;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            counts <= {COUNTERS*32{1'b0}};
        end else begin
            for (index = 0; index < COUNTERS; index = index + 1)
                counts[32*index +: 32] <= counts[32*index +: 32] + {{(32-EVENT_WIDTH){1'b0}}, event_counts[EVENT_WIDTH*index +: EVENT_WIDTH]};
        end
    end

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
