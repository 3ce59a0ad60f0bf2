module zm_verify #(
    parameter DELAY_BEATS = 7,
    parameter TRANSIT_BEATS = 3,
    parameter HEADER_DEPTH = 4,
    parameter HIT_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         beat_valid,
    input  wire [63:0]  beat_data,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire [2:0]   beat_seq,

    input  wire         frame_start,
    input  wire [11:0]  frame_seq,
    input  wire         frame_dropped,
    input  wire         frame_after_reset,
    input  wire         region_used,
    input  wire [47:0]  region_addr,

    input  wire [1:0]   hit_valid,
    input  wire [2:0]   hit_seq,
    input  wire [12:0]  hit_start0,
    input  wire [12:0]  hit_offset0,
    input  wire [12:0]  hit_start1,
    input  wire [12:0]  hit_offset1,

    input  wire [13:0]  cfg_min_match,

    output wire         rd_en_a,
    output wire         rd_en_b,
    output wire [7:0]   rd_addr_even,
    output wire [7:0]   rd_addr_odd,
    input  wire [255:0] rd_data_a,
    input  wire [255:0] rd_data_b,

    output wire         rec_valid,
    output wire         rec_header,
    output wire         rec_match,
    output wire         rec_close,
    output wire         rec_after_reset,
    output wire         rec_region_used,
    output wire         rec_dropped,
    output wire [11:0]  rec_seq,
    output wire [47:0]  rec_region_addr,
    output wire [13:0]  rec_length,
    output wire [12:0]  rec_region_offset,
    output wire [12:0]  rec_input_offset,
    output wire [5:0]   rec_demand,
    output wire         rec_header_room,

    output reg          sb_done,
    output reg  [11:0]  sb_done_seq,

    output reg  [1:0]   evt_hits_dropped,
    output reg          evt_shingle_mismatches,
    output reg          evt_records,

    output wire         verify_idle
);

    localparam D = DELAY_BEATS;
    localparam HIT_BITS = $clog2(HIT_DEPTH);
    localparam HEADER_BITS = $clog2(HEADER_DEPTH);

    integer i;

    wire gclk;
    wire clock_enable;

    zm_clock_gate verify_clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(test_enable),
        .gclk(gclk)
    );

    // frame start, header fields follow one cycle later
    reg        fs_pending;
    reg [11:0] fs_seq;
    reg        fs_dropped;
    reg        fs_after_reset;

    always @(posedge gclk) begin
        if (!rst_n)
            fs_pending <= 1'b0;
        else
            fs_pending <= frame_start;
    end

    always @(posedge gclk) begin
        if (frame_start) begin
            fs_seq <= frame_seq;
            fs_dropped <= frame_dropped;
            fs_after_reset <= frame_after_reset;
        end
    end

    // header queue
    reg [11:0] header_seq [0:HEADER_DEPTH-1];
    reg [47:0] header_addr [0:HEADER_DEPTH-1];
    reg        header_used [0:HEADER_DEPTH-1];
    reg        header_after_reset [0:HEADER_DEPTH-1];
    reg        header_dropped [0:HEADER_DEPTH-1];
    reg [HEADER_BITS-1:0] header_write;
    reg [HEADER_BITS-1:0] header_read;
    reg [HEADER_BITS:0]   header_count;
    wire                  header_pop;

    always @(posedge gclk) begin
        if (!rst_n) begin
            header_write <= {HEADER_BITS{1'b0}};
            header_read <= {HEADER_BITS{1'b0}};
            header_count <= {(HEADER_BITS + 1){1'b0}};
        end else begin
            if (fs_pending)
                header_write <= header_write + 1'b1;
            if (header_pop)
                header_read <= header_read + 1'b1;
            header_count <= header_count + {{HEADER_BITS{1'b0}}, fs_pending} - {{HEADER_BITS{1'b0}}, header_pop};
        end
    end

    always @(posedge gclk) begin
        if (fs_pending) begin
            header_seq[header_write] <= fs_seq;
            header_addr[header_write] <= region_used ? region_addr : 48'd0;
            header_used[header_write] <= region_used;
            header_after_reset[header_write] <= fs_after_reset;
            header_dropped[header_write] <= fs_dropped;
        end
    end

    // delay line
    reg        line_valid [0:D-1];
    reg        line_beat [0:D-1];
    reg        line_first [0:D-1];
    reg        line_last [0:D-1];
    reg [2:0]  line_seq [0:D-1];
    reg [63:0] line_data [0:D-1];

    // a dropped frame has no beats, so it enters as a data-free slot that
    // carries its header through the pipeline in order
    wire       header_only = frame_start && frame_dropped;

    reg        as_valid;
    reg        as_beat;
    reg        as_first;
    reg        as_last;

    // while no beat arrives, only the slots from the newest last beat onwards
    // move, so that the next superblock's beats keep their distance to the
    // address stage and their hits still arrive in time
    wire       line_enter = beat_valid || header_only;
    reg        line_move [0:D-1];
    reg        flush;
    wire       step;

    always @(*) begin
        line_move[0] = line_enter || (line_valid[0] && line_last[0]);
        for (i = 1; i < D; i = i + 1)
            line_move[i] = line_move[i - 1] || (line_valid[i] && line_last[i]);
        flush = line_move[D-1] || (as_valid && as_last);
    end

    assign step = line_enter || flush;

    always @(posedge gclk) begin
        if (!rst_n) begin
            for (i = 0; i < D; i = i + 1)
                line_valid[i] <= 1'b0;
        end else begin
            if (line_move[0])
                line_valid[0] <= line_enter;
            for (i = 1; i < D; i = i + 1)
                if (line_move[i])
                    line_valid[i] <= line_valid[i - 1] && line_move[i - 1];
        end
    end

    always @(posedge gclk) begin
        if (line_move[0]) begin
            line_beat[0] <= beat_valid;
            line_first[0] <= beat_valid ? beat_first : 1'b1;
            line_last[0] <= beat_valid ? beat_last : 1'b1;
            line_seq[0] <= beat_seq;
            line_data[0] <= beat_data;
        end
        for (i = 1; i < D; i = i + 1) begin
            if (line_move[i]) begin
                line_beat[i] <= line_beat[i - 1];
                line_first[i] <= line_first[i - 1];
                line_last[i] <= line_last[i - 1];
                line_seq[i] <= line_seq[i - 1];
                line_data[i] <= line_data[i - 1];
            end
        end
    end

    // address stage
    reg [2:0]  as_seq;
    reg [63:0] as_data;
    reg [9:0]  as_index;
    reg [9:0]  next_index;

    wire [9:0] load_index = line_first[D-1] ? 10'd0 : next_index;

    always @(posedge gclk) begin
        if (!rst_n) begin
            as_valid <= 1'b0;
            next_index <= 10'd0;
        end else if (step) begin
            as_valid <= line_valid[D-1] && line_move[D-1];
            if (line_valid[D-1] && line_move[D-1] && line_beat[D-1])
                next_index <= load_index + 10'd1;
        end
    end

    always @(posedge gclk) begin
        if (step) begin
            as_beat <= line_beat[D-1];
            as_first <= line_first[D-1];
            as_last <= line_last[D-1];
            as_seq <= line_seq[D-1];
            as_data <= line_data[D-1];
            as_index <= load_index;
        end
    end

    // hit input register
    reg [1:0]  hit_in_valid;
    reg [2:0]  hit_in_seq;
    reg [12:0] hit_in_start0;
    reg [12:0] hit_in_offset0;
    reg [12:0] hit_in_start1;
    reg [12:0] hit_in_offset1;

    always @(posedge gclk) begin
        if (!rst_n)
            hit_in_valid <= 2'b00;
        else
            hit_in_valid <= hit_valid;
    end

    always @(posedge gclk) begin
        if (hit_valid[0]) begin
            hit_in_seq <= hit_seq;
            hit_in_start0 <= hit_start0;
            hit_in_offset0 <= hit_offset0;
            hit_in_start1 <= hit_start1;
            hit_in_offset1 <= hit_offset1;
        end
    end

    // hit queue, one entry per start beat
    reg [2:0]  hit_entry_seq [0:HIT_DEPTH-1];
    reg [9:0]  hit_entry_beat [0:HIT_DEPTH-1];
    reg [2:0]  hit_entry_byte [0:HIT_DEPTH-1];
    reg [14:0] hit_entry_region [0:HIT_DEPTH-1];
    reg [HIT_BITS-1:0] hit_write;
    reg [HIT_BITS-1:0] hit_read;
    reg [HIT_BITS:0]   hit_count;
    reg        last_key_valid;
    reg [12:0] last_key;

    wire [12:0] key0 = {hit_in_seq, hit_in_start0[12:3]};
    wire [12:0] key1 = {hit_in_seq, hit_in_start1[12:3]};

    // only the first hit of a start beat can start an attempt, so later ones
    // with the same start beat are dropped on arrival
    wire       repeat0 = last_key_valid && (key0 == last_key);
    wire       repeat1 = key1 == key0;
    wire       offer0 = hit_in_valid[0] && !repeat0;
    wire       offer1 = hit_in_valid[1] && !repeat1;

    wire       hit_empty = hit_count == {(HIT_BITS + 1){1'b0}};
    reg  [2:0] head_seq;
    reg  [9:0] head_beat;
    reg  [2:0] head_byte;
    reg  [14:0] head_region;
    wire [2:0] head_age = as_seq - head_seq;
    wire       head_here = !hit_empty && as_valid && as_beat && (head_seq == as_seq);
    wire       head_now = head_here && (head_beat == as_index);
    wire       head_stale = !hit_empty && as_valid && as_beat
                            && ((head_here && (head_beat < as_index)) || (head_age != 3'd0 && head_age <= 3'd3));
    wire       head_consume = head_now && step;
    wire       hit_pop = head_consume || head_stale;

    // the queue never holds more keys than there are beats from the address
    // stage to the line input, so a push does not wait for the pop decision
    wire       push0 = offer0;
    wire       push1 = offer1;
    wire [HIT_BITS-1:0] write1 = push0 ? hit_write + 1'b1 : hit_write;

    always @(posedge gclk) begin
        if (!rst_n) begin
            hit_write <= {HIT_BITS{1'b0}};
            hit_read <= {HIT_BITS{1'b0}};
            hit_count <= {(HIT_BITS + 1){1'b0}};
            last_key_valid <= 1'b0;
            last_key <= 13'd0;
        end else begin
            hit_write <= hit_write + {{(HIT_BITS - 1){1'b0}}, push0} + {{(HIT_BITS - 1){1'b0}}, push1};
            if (hit_pop)
                hit_read <= hit_read + 1'b1;
            hit_count <= hit_count - {{HIT_BITS{1'b0}}, hit_pop} + {{HIT_BITS{1'b0}}, push0} + {{HIT_BITS{1'b0}}, push1};
            if (hit_in_valid[0]) begin
                last_key_valid <= 1'b1;
                last_key <= hit_in_valid[1] ? key1 : key0;
            end else if (hit_pop && ({head_seq, head_beat} == last_key)) begin
                last_key_valid <= 1'b0;
            end
        end
    end

    wire [14:0] region0 = {2'b00, hit_in_offset0} - {12'd0, hit_in_start0[2:0]};
    wire [14:0] region1 = {2'b00, hit_in_offset1} - {12'd0, hit_in_start1[2:0]};

    always @(posedge gclk) begin
        if (push0) begin
            hit_entry_seq[hit_write] <= hit_in_seq;
            hit_entry_beat[hit_write] <= hit_in_start0[12:3];
            hit_entry_byte[hit_write] <= hit_in_start0[2:0];
            hit_entry_region[hit_write] <= region0;
        end
        if (push1) begin
            hit_entry_seq[write1] <= hit_in_seq;
            hit_entry_beat[write1] <= hit_in_start1[12:3];
            hit_entry_byte[write1] <= hit_in_start1[2:0];
            hit_entry_region[write1] <= region1;
        end
    end

    // registered copy of the queue head
    // The copy loads at the same edge as the array write, from the next stored entry or from the
    // first pushed hit when the queue empties. A hit therefore reaches the head with no added latency.
    wire [HIT_BITS-1:0] read_next = hit_read + 1'b1;
    wire       head_from_input = hit_count <= {{HIT_BITS{1'b0}}, 1'b1};
    wire       head_load = hit_pop || hit_empty;

    always @(posedge gclk) begin
        if (head_load) begin
            if (head_from_input) begin
                head_seq <= hit_in_seq;
                head_beat <= push0 ? hit_in_start0[12:3] : hit_in_start1[12:3];
                head_byte <= push0 ? hit_in_start0[2:0] : hit_in_start1[2:0];
                head_region <= push0 ? region0 : region1;
            end else begin
                head_seq <= hit_entry_seq[read_next];
                head_beat <= hit_entry_beat[read_next];
                head_byte <= hit_entry_byte[read_next];
                head_region <= hit_entry_region[read_next];
            end
        end
    end

    // attempt view of the address stage
    reg        cmp_end_valid;
    reg [2:0]  cmp_end_id;
    reg [10:0] cmp_end_limit;

    reg        att_open;
    reg [2:0]  att_id;
    reg [2:0]  next_id;
    reg [14:0] att_region;
    reg [13:0] att_base;

    // an attempt that ended at beat e is seen here from beat e + 4 on, however
    // early the compare stage reports it
    wire       att_ended = cmp_end_valid && (cmp_end_id == att_id) && ({1'b0, as_index} >= cmp_end_limit);
    wire       att_running = att_open && !as_first && !att_ended;
    wire       att_start = head_now && !att_running;
    wire       att_member = as_valid && as_beat && (att_start || att_running);

    // the region position is kept per beat as r - s + 8 * beat, which may be
    // negative in the first beat of an attempt
    wire [13:0] start_base = 14'd0 - {11'd0, head_byte};
    wire [14:0] slot_region = att_start ? head_region : att_region;
    wire [13:0] slot_base = att_start ? start_base : att_base;

    always @(posedge gclk) begin
        if (!rst_n) begin
            att_open <= 1'b0;
            next_id <= 3'd0;
        end else if (step && as_valid) begin
            att_open <= att_member;
            if (att_start)
                next_id <= next_id + 3'd1;
        end
    end

    always @(posedge gclk) begin
        if (step && att_member) begin
            att_region <= att_start ? head_region + 15'd8 : att_region + 15'd8;
            att_base <= att_start ? 14'd8 - {11'd0, head_byte} : att_base + 14'd8;
            if (att_start)
                att_id <= next_id;
        end
    end

    // read stage
    reg        rs_fresh;
    reg        rs_valid;
    reg        rs_first;
    reg        rs_last;
    reg        rs_member;
    reg        rs_start;
    reg        rs_parity;
    reg [2:0]  rs_id;
    reg [9:0]  rs_index;
    reg [63:0] rs_data;
    reg [12:0] rs_input_start;
    reg [14:0] rs_region;
    reg [13:0] rs_base;

    always @(posedge gclk) begin
        if (!rst_n)
            rs_fresh <= 1'b0;
        else
            rs_fresh <= step && as_valid;
    end

    always @(posedge gclk) begin
        if (step) begin
            rs_valid <= as_valid;
            rs_first <= as_first;
            rs_last <= as_last;
            rs_member <= att_member;
            rs_start <= att_start;
            rs_parity <= as_seq[0];
            rs_id <= att_start ? next_id : att_id;
            rs_index <= as_index;
            rs_data <= as_data;
            rs_input_start <= {head_beat, head_byte};
            rs_region <= slot_region;
            rs_base <= slot_base;
        end
    end

    wire [8:0] region_beat = rs_region[12:4];
    wire       rs_read = rs_fresh && rs_member;

    assign rd_en_a = rs_read && !rs_parity;
    assign rd_en_b = rs_read && rs_parity;
    assign rd_addr_odd = region_beat[8:1];
    assign rd_addr_even = region_beat[8:1] + {7'd0, region_beat[0]};

    // lane masks in input byte order, lane 8 marks the superblock end
    reg [8:0]  rs_care;
    reg [8:0]  rs_force;
    reg [14:0] lane_region;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            lane_region = rs_region + i[14:0];
            rs_care[i] = rs_member && !(rs_start && (i[2:0] < rs_input_start[2:0]));
            rs_force[i] = (lane_region >= 15'd8192) && (lane_region < 15'd16384);
        end
        rs_care[8] = rs_member && rs_last;
        rs_force[8] = rs_member && rs_last;
    end

    // macro output stage
    reg        p1_valid;
    reg        p1_read;
    reg        p1_first;
    reg        p1_last;
    reg        p1_member;
    reg        p1_start;
    reg        p1_parity;
    reg        p1_swap;
    reg [3:0]  p1_shift;
    reg [2:0]  p1_id;
    reg [9:0]  p1_index;
    reg [63:0] p1_data;
    reg [8:0]  p1_care;
    reg [8:0]  p1_force;
    reg [12:0] p1_input_start;
    reg [12:0] p1_region_start;
    reg [13:0] p1_base;

    always @(posedge gclk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_read <= 1'b0;
        end else begin
            p1_valid <= rs_fresh && rs_valid;
            p1_read <= rs_read;
        end
    end

    always @(posedge gclk) begin
        if (rs_fresh) begin
            p1_first <= rs_first;
            p1_last <= rs_last;
            p1_member <= rs_member;
            p1_start <= rs_start;
            p1_parity <= rs_parity;
            p1_swap <= rs_region[4];
            p1_shift <= rs_region[3:0];
            p1_id <= rs_id;
            p1_index <= rs_index;
            p1_data <= rs_data;
            p1_care <= rs_care;
            p1_force <= rs_force;
            p1_input_start <= rs_input_start;
            p1_region_start <= rs_region[12:0] + {10'd0, rs_input_start[2:0]};
            p1_base <= rs_base - {10'd0, rs_region[3:0]};
        end
    end

    // window of 24 region bytes starting at the 16-byte beat that holds the first one
    wire [255:0] read_word = p1_parity ? rd_data_b : rd_data_a;
    wire [191:0] window_next = p1_swap ? {read_word[63:0], read_word[255:128]} : read_word[191:0];

    wire [191:0] expect_next = {128'd0, p1_data} << {p1_shift, 3'b000};
    wire [23:0]  care_next = {15'd0, p1_care} << p1_shift;
    wire [23:0]  force_next = {15'd0, p1_force} << p1_shift;

    // compare stage
    reg         p2_valid;
    reg         p2_first;
    reg         p2_last;
    reg         p2_member;
    reg         p2_start;
    reg [2:0]   p2_id;
    reg [9:0]   p2_index;
    reg [191:0] p2_window;
    reg [191:0] p2_expect;
    reg [23:0]  p2_care;
    reg [23:0]  p2_force;
    reg [12:0]  p2_input_start;
    reg [12:0]  p2_region_start;
    reg [13:0]  p2_base;

    always @(posedge gclk) begin
        if (!rst_n)
            p2_valid <= 1'b0;
        else
            p2_valid <= p1_valid;
    end

    always @(posedge gclk) begin
        if (p1_read)
            p2_window <= window_next;
    end

    always @(posedge gclk) begin
        if (p1_valid) begin
            p2_first <= p1_first;
            p2_last <= p1_last;
            p2_member <= p1_member;
            p2_start <= p1_start;
            p2_id <= p1_id;
            p2_index <= p1_index;
            p2_expect <= expect_next;
            p2_care <= care_next;
            p2_force <= force_next;
            p2_input_start <= p1_input_start;
            p2_region_start <= p1_region_start;
            p2_base <= p1_base;
        end
    end

    reg [23:0] fail;

    always @(*) begin
        for (i = 0; i < 24; i = i + 1)
            fail[i] = p2_care[i] && (p2_force[i] || (p2_expect[8 * i +: 8] != p2_window[8 * i +: 8]));
    end

    reg        cmp_active;
    reg [2:0]  cmp_id;
    reg [12:0] cmp_input_start;
    reg [12:0] cmp_region_start;

    wire       cmp_in_attempt = p2_valid && (p2_start || (p2_member && cmp_active && (p2_id == cmp_id)));
    wire       cmp_end = cmp_in_attempt && (|fail);

    always @(posedge gclk) begin
        if (!rst_n) begin
            cmp_active <= 1'b0;
            cmp_end_valid <= 1'b0;
        end else if (p2_valid) begin
            if (p2_start)
                cmp_active <= !cmp_end;
            else if (cmp_end)
                cmp_active <= 1'b0;
            if (cmp_end)
                cmp_end_valid <= 1'b1;
        end
    end

    always @(posedge gclk) begin
        if (p2_valid && p2_start) begin
            cmp_id <= p2_id;
            cmp_input_start <= p2_input_start;
            cmp_region_start <= p2_region_start;
        end
        if (cmp_end) begin
            cmp_end_id <= p2_id;
            cmp_end_limit <= {1'b0, p2_index} + 11'd4;
        end
    end

    // first failing lane
    reg        p3_valid;
    reg        p3_first;
    reg        p3_last;
    reg        p3_end;
    reg [23:0] p3_fail;
    reg [13:0] p3_base;
    reg [12:0] p3_input_start;
    reg [12:0] p3_region_start;

    always @(posedge gclk) begin
        if (!rst_n) begin
            p3_valid <= 1'b0;
            p3_end <= 1'b0;
        end else begin
            p3_valid <= p2_valid;
            p3_end <= cmp_end;
        end
    end

    always @(posedge gclk) begin
        if (p2_valid) begin
            p3_first <= p2_first;
            p3_last <= p2_last;
            p3_fail <= fail;
            p3_base <= p2_base;
            p3_input_start <= p2_start ? p2_input_start : cmp_input_start;
            p3_region_start <= p2_start ? p2_region_start : cmp_region_start;
        end
    end

    reg [4:0] fail_lane;

    always @(*) begin
        fail_lane = 5'd0;
        for (i = 23; i >= 0; i = i - 1)
            if (p3_fail[i])
                fail_lane = i[4:0];
    end

    wire [13:0] match_length = p3_base + {9'd0, fail_lane};

    // record decision
    reg        p4_valid;
    reg        p4_first;
    reg        p4_last;
    reg        p4_end;
    reg [13:0] p4_length;
    reg [12:0] p4_input_start;
    reg [12:0] p4_region_start;
    reg [13:0] min_length;

    always @(posedge gclk) begin
        if (!rst_n) begin
            p4_valid <= 1'b0;
            p4_end <= 1'b0;
        end else begin
            p4_valid <= p3_valid;
            p4_end <= p3_end;
        end
    end

    always @(posedge gclk) begin
        if (p3_valid) begin
            p4_first <= p3_first;
            p4_last <= p3_last;
            p4_length <= match_length;
            p4_input_start <= p3_input_start;
            p4_region_start <= p3_region_start;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n)
            min_length <= 14'd16;
        else
            min_length <= (cfg_min_match < 14'd8) ? 14'd8 : cfg_min_match;
    end

    wire       short_match = p4_end && (p4_length < 14'd8);
    wire       long_match = p4_end && (p4_length >= min_length);

    // record output register
    reg        p5_valid;
    reg        p5_header;
    reg        p5_match;
    reg        p5_close;
    reg        p5_end;
    reg [13:0] p5_length;
    reg [12:0] p5_input_start;
    reg [12:0] p5_region_start;

    always @(posedge gclk) begin
        if (!rst_n) begin
            p5_valid <= 1'b0;
            p5_header <= 1'b0;
            p5_match <= 1'b0;
            p5_close <= 1'b0;
            p5_end <= 1'b0;
        end else begin
            p5_valid <= p4_valid && (p4_first || long_match || p4_last);
            p5_header <= p4_valid && p4_first;
            p5_match <= p4_valid && long_match;
            p5_close <= p4_valid && p4_last;
            p5_end <= p4_valid && p4_end;
        end
    end

    always @(posedge gclk) begin
        if (p4_valid) begin
            p5_length <= p4_length;
            p5_input_start <= p4_input_start;
            p5_region_start <= p4_region_start;
        end
    end

    assign header_pop = p5_header;

    assign rec_valid = p5_valid;
    assign rec_header = p5_header;
    assign rec_match = p5_match;
    assign rec_close = p5_close;
    assign rec_after_reset = header_after_reset[header_read];
    assign rec_region_used = header_used[header_read];
    assign rec_dropped = header_dropped[header_read];
    assign rec_seq = header_seq[header_read];
    assign rec_region_addr = header_addr[header_read];
    assign rec_length = p5_length;
    assign rec_region_offset = p5_region_start;
    assign rec_input_offset = p5_input_start;

    // superblock done and events
    reg [11:0] current_seq;
    reg [3:0]  attempts_open;

    wire       head_dropped = head_consume && !att_start;
    wire [1:0] repeats = {1'b0, hit_in_valid[0] && !push0} + {1'b0, hit_in_valid[1] && !push1};

    always @(posedge gclk) begin
        if (!rst_n) begin
            sb_done <= 1'b0;
            sb_done_seq <= 12'd0;
            current_seq <= 12'd0;
            attempts_open <= 4'd0;
            evt_hits_dropped <= 2'd0;
            evt_shingle_mismatches <= 1'b0;
            evt_records <= 1'b0;
        end else begin
            sb_done <= rec_close;
            if (rec_close)
                sb_done_seq <= p5_header ? rec_seq : current_seq;
            if (header_pop)
                current_seq <= rec_seq;
            attempts_open <= attempts_open + {3'd0, step && att_start} - {3'd0, p5_end};
            evt_hits_dropped <= repeats + {1'b0, head_dropped || head_stale};
            evt_shingle_mismatches <= p4_valid && short_match;
            evt_records <= rec_match;
        end
    end

    // records still to come if the input stopped now, counting each pending
    // or possible new superblock twice for its header and a last short attempt
    localparam UNDECIDED_ATTEMPTS = (D + 1 + TRANSIT_BEATS) / 4;

    localparam [5:0] TRANSIT = TRANSIT_BEATS;
    localparam [5:0] UNDECIDED = UNDECIDED_ATTEMPTS;

    wire [5:0] pending_frames = {{(5 - HEADER_BITS){1'b0}}, header_count} + {5'd0, fs_pending} + TRANSIT;

    assign rec_demand = {pending_frames[4:0], 1'b0} + 6'd1 + {2'd0, attempts_open} + UNDECIDED;
    assign rec_header_room = pending_frames <= HEADER_DEPTH;

    // clock enable and idle
    reg line_busy;

    always @(*) begin
        line_busy = 1'b0;
        for (i = 0; i < D; i = i + 1)
            line_busy = line_busy || line_valid[i];
    end

    wire busy = line_busy || as_valid || rs_fresh || p1_valid || p2_valid || p3_valid || p4_valid || p5_valid || p5_end
                || (|hit_in_valid) || !hit_empty || (header_count != {(HEADER_BITS + 1){1'b0}}) || fs_pending
                || (attempts_open != 4'd0);
    wire events_pending = sb_done || (evt_hits_dropped != 2'd0) || evt_shingle_mismatches || evt_records;

    assign clock_enable = !rst_n || busy || events_pending || beat_valid || frame_start || (|hit_valid);
    assign verify_idle = !busy;

`ifndef SYNTHESIS
    // checks start once a reset has been seen, because the state is random before it
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(frame_start && frame_dropped && beat_valid))
                else $error("dropped frame start together with a beat");
            assert (hit_count - {{HIT_BITS{1'b0}}, hit_pop} + {{HIT_BITS{1'b0}}, push0} + {{HIT_BITS{1'b0}}, push1} <= HIT_DEPTH)
                else $error("hit queue overflow");
            assert (!head_stale)
                else $error("hit arrived after the address stage passed its start beat");
            assert (!(fs_pending && header_count == HEADER_DEPTH))
                else $error("header queue overflow");
            assert (!(header_pop && header_count == 0))
                else $error("header queue underflow");
        end
    end
`endif

endmodule
