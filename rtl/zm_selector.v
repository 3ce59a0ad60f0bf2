module zm_selector #(
    parameter SKETCH_K = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_enable,

    input  wire                     beat_valid,
    input  wire                     beat_last,
    input  wire [11:0]              beat_seq,
    input  wire                     frame_start,
    input  wire [47:0]              frame_addr,

    input  wire                     sketch_valid,
    input  wire [16*SKETCH_K-1:0]   sketch,
    input  wire [11:0]              sketch_seq,

    input  wire [3:0]               cfg_threshold,
    input  wire [6:0]               cfg_min_age,
    input  wire                     cfg_capture,

    output reg                      sel_req_valid,
    output reg  [47:0]              sel_req_addr,
    output reg  [11:0]              sel_req_target,

    output reg                      evt_sketches_skipped,
    output wire                     selector_idle
);

    localparam SKETCH_BITS = 16 * SKETCH_K;

    localparam IDLE = 3'd0;
    localparam WAIT = 3'd1;
    localparam SCAN = 3'd2;
    localparam DRAIN = 3'd3;
    localparam FETCH = 3'd4;
    localparam LOAD = 3'd5;

    wire gclk;

    reg [2:0]  state;
    reg [11:0] active_seq;
    reg        sketch_ready;
    reg [5:0]  scan_addr;

    reg [127:0] row_valid;
    reg [6:0]   write_pointer;

    reg [1:0]             slot_valid;
    reg [1:0]             slot_addr_ok;
    reg [11:0]            slot_successor [0:1];
    reg [47:0]            slot_addr [0:1];
    reg [SKETCH_BITS-1:0] slot_sketch [0:1];

    // the macro bits between the components and the address are never written
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] rdata_low;
    wire [255:0] rdata_high;
    /* verilator lint_on UNUSEDSIGNAL */

    wire superblock_end = beat_valid & beat_last;
    wire active = (state != IDLE);

    // pending rows
    wire [1:0] row_due;
    assign row_due[0] = slot_valid[0] & slot_addr_ok[0] & ~(active & (active_seq == slot_successor[0]));
    assign row_due[1] = slot_valid[1] & slot_addr_ok[1] & ~(active & (active_seq == slot_successor[1]));

    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] slot_distance = slot_successor[1] - slot_successor[0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        older_slot = slot_distance[11];
    wire        write_allowed = (state == IDLE) | (state == WAIT);
    wire        write_row = write_allowed & (|row_due);
    wire        write_slot = (&row_due) ? older_slot : row_due[1];

    // clock runs while anything is pending or an event arrives
    wire clock_enable = ~rst_n | cfg_capture | frame_start | superblock_end | active | (|row_due) | sel_req_valid | evt_sketches_skipped;

    zm_clock_gate clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(test_enable),
        .gclk(gclk)
    );

    // scan pipeline registers
    reg                   read_valid;
    reg [5:0]             read_addr;
    reg                   row_stage_valid;
    reg [5:0]             row_stage_addr;
    reg [SKETCH_BITS-1:0] row_low;
    reg [SKETCH_BITS-1:0] row_high;
    reg                   match_valid;
    reg [5:0]             match_addr;
    reg [SKETCH_K-1:0]    match_low;
    reg [SKETCH_K-1:0]    match_high;
    reg                   score_valid;
    reg [5:0]             score_addr;
    reg                   score_low_ok;
    reg [3:0]             score_low;
    reg [6:0]             recency_low;
    reg                   score_high_ok;
    reg [3:0]             score_high;
    reg [6:0]             recency_high;
    reg                   pair_valid;
    reg                   pair_ok;
    reg [3:0]             pair_score;
    reg [6:0]             pair_recency;
    reg [6:0]             pair_row;
    reg                   best_found;
    reg [3:0]             best_score;
    reg [6:0]             best_recency;
    reg [6:0]             best_row;

    wire pipeline_busy = read_valid | row_stage_valid | match_valid | score_valid | pair_valid;
    wire scan_start = (state == WAIT) & sketch_ready & ~(|row_due);

    // control
    always @(posedge gclk) begin
        if (!rst_n) begin
            state <= IDLE;
            sketch_ready <= 1'b0;
            evt_sketches_skipped <= 1'b0;
        end else begin
            evt_sketches_skipped <= superblock_end & active;
            case (state)
                IDLE: begin
                    sketch_ready <= 1'b0;
                    if (superblock_end)
                        state <= WAIT;
                end
                WAIT: begin
                    if (sketch_valid & (sketch_seq == active_seq))
                        sketch_ready <= 1'b1;
                    if (scan_start)
                        state <= SCAN;
                end
                SCAN: begin
                    if (scan_addr == 6'd63)
                        state <= DRAIN;
                end
                DRAIN: begin
                    if (~pipeline_busy)
                        state <= best_found ? FETCH : IDLE;
                end
                FETCH: begin
                    state <= LOAD;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge gclk) begin
        if ((state == IDLE) & superblock_end)
            active_seq <= beat_seq;
    end

    always @(posedge gclk) begin
        if (state == SCAN)
            scan_addr <= scan_addr + 6'd1;
        else
            scan_addr <= 6'd0;
    end

    // pending row slots, indexed by the low bit of the superblock sequence number
    wire scan_done = ((state == DRAIN) & ~pipeline_busy & ~best_found) | (state == LOAD);
    wire capture_low = frame_start & ~beat_seq[0] & ((slot_valid[0] & (slot_successor[0] + 12'd1 == beat_seq)) | (active & (active_seq + 12'd2 == beat_seq)));
    wire capture_high = frame_start & beat_seq[0] & ((slot_valid[1] & (slot_successor[1] + 12'd1 == beat_seq)) | (active & (active_seq + 12'd2 == beat_seq)));
    wire [1:0] capture = {capture_high, capture_low};

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : slots
            // a capture and the write of the older row in the same slot can meet, and the capture must win
            always @(posedge gclk) begin
                if (!rst_n | cfg_capture) begin
                    slot_valid[slot] <= 1'b0;
                    slot_addr_ok[slot] <= 1'b0;
                end else begin
                    if (scan_done & (active_seq[0] == slot))
                        slot_valid[slot] <= 1'b1;
                    else if (write_row & (write_slot == slot))
                        slot_valid[slot] <= 1'b0;
                    if (capture[slot])
                        slot_addr_ok[slot] <= 1'b1;
                    else if (write_row & (write_slot == slot))
                        slot_addr_ok[slot] <= 1'b0;
                end
            end

            always @(posedge gclk) begin
                if (scan_done & (active_seq[0] == slot))
                    slot_successor[slot] <= active_seq + 12'd1;
                if (capture[slot])
                    slot_addr[slot] <= frame_addr;
                if (sketch_valid & (state == WAIT) & (sketch_seq == active_seq) & (active_seq[0] == slot))
                    slot_sketch[slot] <= sketch;
            end
        end
    endgenerate

    // row writes
    wire [255:0] write_data = {slot_addr[write_slot], {(208 - SKETCH_BITS){1'b0}}, slot_sketch[write_slot]};

    always @(posedge gclk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
        end else if (write_row) begin
            write_pointer <= write_pointer + 7'd1;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n | cfg_capture)
            row_valid <= 128'd0;
        else if (write_row)
            row_valid[write_pointer] <= 1'b1;
    end

    // store ports
    wire       fetch = (state == FETCH);
    wire       scan_read = (state == SCAN);
    wire       ce_low = scan_read | (write_row & ~write_pointer[6]) | (fetch & ~best_row[6]);
    wire       ce_high = scan_read | (write_row & write_pointer[6]) | (fetch & best_row[6]);
    wire [5:0] store_addr = scan_read ? scan_addr : (fetch ? best_row[5:0] : write_pointer[5:0]);

    zm_store_ram store_low (
        .clk(clk),
        .test_enable(test_enable),
        .ce(ce_low),
        .we(write_row),
        .addr(store_addr),
        .wdata(write_data),
        .rdata(rdata_low)
    );

    zm_store_ram store_high (
        .clk(clk),
        .test_enable(test_enable),
        .ce(ce_high),
        .we(write_row),
        .addr(store_addr),
        .wdata(write_data),
        .rdata(rdata_high)
    );

    // scan pipeline valid flags
    always @(posedge gclk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            row_stage_valid <= 1'b0;
            match_valid <= 1'b0;
            score_valid <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            read_valid <= scan_read;
            row_stage_valid <= read_valid;
            match_valid <= row_stage_valid;
            score_valid <= match_valid;
            pair_valid <= score_valid;
        end
    end

    // macro outputs registered
    always @(posedge gclk) begin
        read_addr <= scan_addr;
        row_stage_addr <= read_addr;
        row_low <= rdata_low[SKETCH_BITS-1:0];
        row_high <= rdata_high[SKETCH_BITS-1:0];
    end

    // component matches
    wire [SKETCH_BITS-1:0] reference = slot_sketch[active_seq[0]];

    integer k;
    always @(posedge gclk) begin
        match_addr <= row_stage_addr;
        for (k = 0; k < SKETCH_K; k = k + 1) begin
            match_low[k] <= (row_low[16*k+:16] == reference[16*k+:16]);
            match_high[k] <= (row_high[16*k+:16] == reference[16*k+:16]);
        end
    end

    // similarity and qualification
    function [3:0] count_ones;
        input [SKETCH_K-1:0] bits;
        integer i;
        begin
            count_ones = 4'd0;
            for (i = 0; i < SKETCH_K; i = i + 1)
                count_ones = count_ones + {3'd0, bits[i]};
        end
    endfunction

    wire [3:0] similarity_low = count_ones(match_low);
    wire [3:0] similarity_high = count_ones(match_high);

    // recency is the bitwise inverse of age, so larger is newer
    wire [6:0] row_recency_low = {1'b0, match_addr} - write_pointer;
    wire [6:0] row_recency_high = {1'b1, match_addr} - write_pointer;
    wire [6:0] recency_limit = ~cfg_min_age;

    always @(posedge gclk) begin
        score_addr <= match_addr;
        score_low <= similarity_low;
        score_high <= similarity_high;
        recency_low <= row_recency_low;
        recency_high <= row_recency_high;
        score_low_ok <= row_valid[{1'b0, match_addr}] & (row_recency_low <= recency_limit) & (similarity_low >= cfg_threshold);
        score_high_ok <= row_valid[{1'b1, match_addr}] & (row_recency_high <= recency_limit) & (similarity_high >= cfg_threshold);
    end

    // better of the two rows
    wire high_wins = score_high_ok & (~score_low_ok | ({score_high, recency_high} > {score_low, recency_low}));

    always @(posedge gclk) begin
        pair_ok <= score_low_ok | score_high_ok;
        pair_score <= high_wins ? score_high : score_low;
        pair_recency <= high_wins ? recency_high : recency_low;
        pair_row <= {high_wins, score_addr};
    end

    // best so far
    wire pair_wins = pair_valid & pair_ok & (~best_found | ({pair_score, pair_recency} > {best_score, best_recency}));

    always @(posedge gclk) begin
        if (!rst_n | scan_start)
            best_found <= 1'b0;
        else if (pair_wins)
            best_found <= 1'b1;
    end

    always @(posedge gclk) begin
        if (pair_wins) begin
            best_score <= pair_score;
            best_recency <= pair_recency;
            best_row <= pair_row;
        end
    end

    // request
    always @(posedge gclk) begin
        if (!rst_n)
            sel_req_valid <= 1'b0;
        else
            sel_req_valid <= (state == LOAD);
    end

    always @(posedge gclk) begin
        if (state == LOAD) begin
            sel_req_addr <= best_row[6] ? rdata_high[255:208] : rdata_low[255:208];
            sel_req_target <= active_seq + 12'd2;
        end
    end

    assign selector_idle = ~active & ~(|row_due) & ~sel_req_valid;

endmodule
