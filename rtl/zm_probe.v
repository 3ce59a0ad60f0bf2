module zm_probe #(
    parameter FP_LATENCY = 3,
    parameter BEAT_DELAY = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         frame_start,
    input  wire [1:0]   frame_seq,
    input  wire         region_used,

    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire [2:0]   beat_seq,

    input  wire         fp_valid,
    input  wire [255:0] fp_hash,
    input  wire [7:0]   fp_anchor,
    input  wire [2:0]   fp_seq,
    input  wire [9:0]   fp_beat,

    output wire [1:0]   lk_valid_a,
    output wire [1:0]   lk_valid_b,
    output wire [7:0]   lk_row0,
    output wire [7:0]   lk_row1,
    output wire [17:0]  lk_tag0,
    output wire [17:0]  lk_tag1,
    input  wire [1:0]   lk_hit_a,
    input  wire [12:0]  lk_offset_a0,
    input  wire [12:0]  lk_offset_a1,
    input  wire [1:0]   lk_hit_b,
    input  wire [12:0]  lk_offset_b0,
    input  wire [12:0]  lk_offset_b1,

    output wire [1:0]   hit_valid,
    output wire [2:0]   hit_seq,
    output wire [12:0]  hit_start0,
    output wire [12:0]  hit_offset0,
    output wire [12:0]  hit_start1,
    output wire [12:0]  hit_offset1,

    output reg  [1:0]   evt_probes,
    output reg  [2:0]   evt_probes_dropped,
    output reg  [1:0]   evt_hits
);

    // the request goes straight from the fingerprint registers to the table
    // unless the fingerprint is early enough to afford a register here
    localparam REQUEST_REGISTER = (FP_LATENCY <= 2) ? 1 : 0;

    integer lane;

    // region use per superblock, indexed by sequence number
    reg        start_pending;
    reg [1:0]  start_slot;
    reg [3:0]  region_used_by_seq;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            start_slot <= 2'd0;
            region_used_by_seq <= 4'd0;
        end else begin
            start_pending <= frame_start;
            if (frame_start)
                start_slot <= frame_seq;
            if (start_pending)
                region_used_by_seq[start_slot] <= region_used;
        end
    end

    // lowest anchor per bank, selected one-hot to keep the path to the table short
    wire [7:0] bank_bits;
    reg  [7:0] pick0;
    reg  [7:0] pick1;
    reg        found0;
    reg        found1;
    reg  [2:0] lane0;
    reg  [2:0] lane1;
    reg  [25:0] key0;
    reg  [25:0] key1;
    reg  [2:0] anchor_count;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : bank_bit
            assign bank_bits[g] = fp_hash[32 * g];
        end
    endgenerate

    always @(*) begin
        found0 = 1'b0;
        found1 = 1'b0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            pick0[lane] = fp_anchor[lane] && !bank_bits[lane] && !found0;
            pick1[lane] = fp_anchor[lane] && bank_bits[lane] && !found1;
            found0 = found0 || (fp_anchor[lane] && !bank_bits[lane]);
            found1 = found1 || (fp_anchor[lane] && bank_bits[lane]);
        end
    end

    always @(*) begin
        lane0 = 3'd0;
        lane1 = 3'd0;
        key0 = 26'd0;
        key1 = 26'd0;
        anchor_count = 3'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane0 = lane0 | (pick0[lane] ? lane[2:0] : 3'd0);
            lane1 = lane1 | (pick1[lane] ? lane[2:0] : 3'd0);
            key0 = key0 | (pick0[lane] ? fp_hash[32 * lane + 1 +: 26] : 26'd0);
            key1 = key1 | (pick1[lane] ? fp_hash[32 * lane + 1 +: 26] : 26'd0);
            anchor_count = anchor_count + {2'd0, fp_anchor[lane]};
        end
    end

    wire        bypass = start_pending && (start_slot == fp_seq[1:0]);
    wire        probing = fp_valid && (bypass ? region_used : region_used_by_seq[fp_seq[1:0]]);

    wire [1:0]  request_valid = {probing && found1, probing && found0};
    wire [1:0]  probe_count = {1'b0, request_valid[0]} + {1'b0, request_valid[1]};

    // request stage
    wire [1:0]  issue_valid;
    wire        issue_parity;
    wire [7:0]  issue_row0;
    wire [7:0]  issue_row1;
    wire [17:0] issue_tag0;
    wire [17:0] issue_tag1;
    wire [2:0]  issue_lane0;
    wire [2:0]  issue_lane1;
    wire [9:0]  issue_beat;
    wire [2:0]  issue_seq;

    generate
        if (REQUEST_REGISTER) begin : registered_request
            reg [1:0]  valid_q;
            reg        parity_q;
            reg [7:0]  row0_q;
            reg [7:0]  row1_q;
            reg [17:0] tag0_q;
            reg [17:0] tag1_q;
            reg [2:0]  lane0_q;
            reg [2:0]  lane1_q;
            reg [9:0]  beat_q;
            reg [2:0]  seq_q;

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 2'b00;
                else
                    valid_q <= request_valid;
            end

            always @(posedge clk) begin
                parity_q <= fp_seq[0];
                row0_q <= key0[7:0];
                row1_q <= key1[7:0];
                tag0_q <= key0[25:8];
                tag1_q <= key1[25:8];
                lane0_q <= lane0;
                lane1_q <= lane1;
                beat_q <= fp_beat;
                seq_q <= fp_seq;
            end

            assign issue_valid = valid_q;
            assign issue_parity = parity_q;
            assign issue_row0 = row0_q;
            assign issue_row1 = row1_q;
            assign issue_tag0 = tag0_q;
            assign issue_tag1 = tag1_q;
            assign issue_lane0 = lane0_q;
            assign issue_lane1 = lane1_q;
            assign issue_beat = beat_q;
            assign issue_seq = seq_q;
        end else begin : direct_request
            assign issue_valid = request_valid;
            assign issue_parity = fp_seq[0];
            assign issue_row0 = key0[7:0];
            assign issue_row1 = key1[7:0];
            assign issue_tag0 = key0[25:8];
            assign issue_tag1 = key1[25:8];
            assign issue_lane0 = lane0;
            assign issue_lane1 = lane1;
            assign issue_beat = fp_beat;
            assign issue_seq = fp_seq;
        end
    endgenerate

    assign lk_valid_a = issue_parity ? 2'b00 : issue_valid;
    assign lk_valid_b = issue_parity ? issue_valid : 2'b00;
    assign lk_row0 = issue_row0;
    assign lk_row1 = issue_row1;
    assign lk_tag0 = issue_tag0;
    assign lk_tag1 = issue_tag1;

    // lookup context, aligned with the table result two cycles later
    reg [1:0]  wait_valid [0:1];
    reg        wait_parity [0:1];
    reg [2:0]  wait_lane0 [0:1];
    reg [2:0]  wait_lane1 [0:1];
    reg [9:0]  wait_beat [0:1];
    reg [2:0]  wait_seq [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            wait_valid[0] <= 2'b00;
            wait_valid[1] <= 2'b00;
        end else begin
            wait_valid[0] <= issue_valid;
            wait_valid[1] <= wait_valid[0];
        end
    end

    always @(posedge clk) begin
        wait_parity[0] <= issue_parity;
        wait_lane0[0] <= issue_lane0;
        wait_lane1[0] <= issue_lane1;
        wait_beat[0] <= issue_beat;
        wait_seq[0] <= issue_seq;
        wait_parity[1] <= wait_parity[0];
        wait_lane0[1] <= wait_lane0[0];
        wait_lane1[1] <= wait_lane1[0];
        wait_beat[1] <= wait_beat[0];
        wait_seq[1] <= wait_seq[0];
    end

    // result select and ordering
    wire [1:0]  result_hit = wait_valid[1] & (wait_parity[1] ? lk_hit_b : lk_hit_a);
    wire [12:0] result_offset0 = wait_parity[1] ? lk_offset_b0 : lk_offset_a0;
    wire [12:0] result_offset1 = wait_parity[1] ? lk_offset_b1 : lk_offset_a1;

    // the shingle of lane l in beat b starts at 8b + l - 7
    wire [12:0] start_bank0 = {wait_beat[1], wait_lane0[1]} - 13'd7;
    wire [12:0] start_bank1 = {wait_beat[1], wait_lane1[1]} - 13'd7;

    wire        bank1_first = !result_hit[0] || (result_hit[1] && (wait_lane1[1] < wait_lane0[1]));

    assign hit_valid = {result_hit[0] && result_hit[1], result_hit[0] || result_hit[1]};
    assign hit_seq = wait_seq[1];
    assign hit_start0 = bank1_first ? start_bank1 : start_bank0;
    assign hit_offset0 = bank1_first ? result_offset1 : result_offset0;
    assign hit_start1 = bank1_first ? start_bank0 : start_bank1;
    assign hit_offset1 = bank1_first ? result_offset0 : result_offset1;

    // events
    // the dropped count takes one more cycle than the others, because the anchor count and
    // the bank picks are only ready late in the fingerprint cycle
    reg       drop_valid;
    reg [2:0] drop_anchors;
    reg [1:0] drop_probes;

    always @(posedge clk) begin
        drop_anchors <= anchor_count;
        drop_probes <= probe_count;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
            evt_probes <= 2'd0;
            evt_probes_dropped <= 3'd0;
            evt_hits <= 2'd0;
        end else begin
            drop_valid <= probing;
            evt_probes <= probe_count;
            evt_probes_dropped <= drop_valid ? (drop_anchors - {1'b0, drop_probes}) : 3'd0;
            evt_hits <= {1'b0, result_hit[0]} + {1'b0, result_hit[1]};
        end
    end

`ifndef SYNTHESIS
    // the table registers its result one edge before it is seen here, and a
    // beat sampled n edges earlier was accepted n + BEAT_DELAY edges before that
    reg  [9:0] check_beat_next;
    wire [9:0] check_beat = beat_first ? 10'd0 : check_beat_next;
    wire [2:0] check_seq = beat_seq;

    always @(posedge clk) begin
        if (!rst_n)
            check_beat_next <= 10'd0;
        else if (beat_valid)
            check_beat_next <= check_beat + 10'd1;
    end

    wire [12:0] check_key = {check_seq, check_beat};
    wire [12:0] result_key = {wait_seq[1], wait_beat[1]};

    always @(posedge clk) begin
        if (rst_n && (|wait_valid[1])) begin
            assert ((BEAT_DELAY <= 4 && $past(beat_valid, 1) && $past(check_key, 1) == result_key)
                 || (BEAT_DELAY <= 3 && $past(beat_valid, 2) && $past(check_key, 2) == result_key)
                 || (BEAT_DELAY <= 2 && $past(beat_valid, 3) && $past(check_key, 3) == result_key)
                 || (BEAT_DELAY <= 1 && $past(beat_valid, 4) && $past(check_key, 4) == result_key)
                 || (BEAT_DELAY == 0 && $past(beat_valid, 5) && $past(check_key, 5) == result_key))
            else
                $error("probe result for beat %0d later than 5 cycles after its input beat", wait_beat[1]);
        end
    end
`endif

endmodule
