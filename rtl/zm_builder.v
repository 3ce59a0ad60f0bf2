module zm_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         anchor_valid,
    input  wire         anchor_table,
    input  wire [8:0]   anchor_beat,
    input  wire [15:0]  anchor,
    input  wire [431:0] anchor_hash,
    input  wire [1:0]   hash_pending,

    input  wire [1:0]   insert_enable,
    input  wire [1:0]   table_handover,
    output wire [1:0]   insert_pending,

    output wire [1:0]   ins_ce_a,
    output wire [1:0]   ins_ce_b,
    output wire [1:0]   ins_we,
    output wire [1:0]   ins_merge,
    output wire [7:0]   ins_row0,
    output wire [7:0]   ins_row1,
    output wire [30:0]  ins_entry0,
    output wire [30:0]  ins_entry1,
    input  wire [511:0] written_flags_a,
    input  wire [511:0] written_flags_b,
    output wire [1:0]   flag_set_a,
    output wire [1:0]   flag_set_b,
    output wire [7:0]   flag_row0,
    output wire [7:0]   flag_row1,

    output reg  [1:0]   evt_inserts,
    output reg  [4:0]   evt_inserts_dropped
);

    localparam ENTRY_BITS = 39;
    localparam SLOT_BITS = 41;

    wire gclk;
    wire clock_enable;

    reg [1:0] generation;
    reg offer_valid;
    reg offer_table;
    reg [1:0] offer_first;
    reg [1:0] offer_second;
    reg [4*ENTRY_BITS-1:0] offer_entry;
    reg [4:0] offer_dropped;

    wire [1:0] queue_busy;
    wire [1:0] queue_pending_a;
    wire [1:0] queue_pending_b;
    wire [1:0] write_done;
    wire [3:0] flag_sets;
    wire [15:0] flag_rows;
    wire [5:0] bank_dropped;

    zm_clock_gate clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    // lane selection per bank
    // Entries are {row, tag, offset}, the offset being the shingle start (16 * beat + lane - 7).
    reg [15:0] candidate [0:1];
    reg [15:0] first_onehot [0:1];
    reg [15:0] second_onehot [0:1];
    reg [15:0] rest;
    reg [15:0] overflow;
    reg [12:0] first_offset [0:1];
    reg [12:0] second_offset [0:1];
    reg [25:0] first_hash [0:1];
    reg [25:0] second_hash [0:1];
    reg [4:0] overflow_count;
    reg [4*ENTRY_BITS-1:0] offer_entry_next;
    integer b;
    integer l;

    // shingle start of each lane, so that the lane select needs no subtraction after it
    wire [8:0] previous_beat = anchor_beat - 9'd1;
    reg [12:0] lane_offset [0:15];

    always @* begin
        for (l = 0; l < 16; l = l + 1)
            lane_offset[l] = (l >= 7) ? {anchor_beat, 4'(l - 7)} : {previous_beat, 4'(l + 9)};
    end

    always @* begin
        overflow = 16'd0;
        for (b = 0; b < 2; b = b + 1) begin
            for (l = 0; l < 16; l = l + 1)
                candidate[b][l] = anchor[l] & (anchor_hash[27*l] == b[0]);

            for (l = 0; l < 16; l = l + 1)
                first_onehot[b][l] = candidate[b][l] & ((candidate[b] & ((16'd1 << l) - 16'd1)) == 16'd0);
            rest = candidate[b] & ~first_onehot[b];
            for (l = 0; l < 16; l = l + 1)
                second_onehot[b][l] = rest[l] & ((rest & ((16'd1 << l) - 16'd1)) == 16'd0);
            overflow = overflow | (rest & ~second_onehot[b]);

            first_offset[b] = 13'd0;
            second_offset[b] = 13'd0;
            first_hash[b] = 26'd0;
            second_hash[b] = 26'd0;
            for (l = 0; l < 16; l = l + 1) begin
                if (first_onehot[b][l]) begin
                    first_offset[b] = first_offset[b] | lane_offset[l];
                    first_hash[b] = first_hash[b] | {anchor_hash[27*l+1 +: 8], anchor_hash[27*l+9 +: 18]};
                end
                if (second_onehot[b][l]) begin
                    second_offset[b] = second_offset[b] | lane_offset[l];
                    second_hash[b] = second_hash[b] | {anchor_hash[27*l+1 +: 8], anchor_hash[27*l+9 +: 18]};
                end
            end

            offer_entry_next[ENTRY_BITS*(2*b) +: ENTRY_BITS] = {first_hash[b], first_offset[b]};
            offer_entry_next[ENTRY_BITS*(2*b+1) +: ENTRY_BITS] = {second_hash[b], second_offset[b]};
        end

        overflow_count = 5'd0;
        for (l = 0; l < 16; l = l + 1)
            overflow_count = overflow_count + {4'd0, overflow[l]};
    end

    // offer stage
    always @(posedge gclk) begin
        if (!rst_n)
            offer_valid <= 1'b0;
        else
            offer_valid <= anchor_valid;
    end

    always @(posedge gclk) begin
        offer_table <= anchor_table;
        offer_first <= {|candidate[1], |candidate[0]};
        offer_second <= {|(candidate[1] & ~first_onehot[1]), |(candidate[0] & ~first_onehot[0])};
        offer_entry <= offer_entry_next;
        offer_dropped <= overflow_count;
    end

    // per-table generation
    // Entries left in a queue from an earlier region of the same table carry the old generation
    // and are discarded when they reach the head.
    always @(posedge gclk) begin
        if (!rst_n)
            generation <= 2'b00;
        else
            generation <= generation ^ table_handover;
    end

    wire push_enable = offer_valid & insert_enable[offer_table];
    wire push_generation = generation[offer_table];

    wire [15:0] ins_rows;
    wire [61:0] ins_entries;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : bank_engine
            reg [SLOT_BITS-1:0] slot [0:7];
            reg [3:0] count;
            reg rmw_active;
            reg head_written;
            reg port_table;
            reg [7:0] port_row;
            reg [30:0] port_entry;
            reg [1:0] flag_set;
            reg [7:0] flag_row;
            reg [1:0] slot_pending;

            // slot layout {table, generation, row, tag, offset}
            wire [SLOT_BITS-1:0] head = slot[0];
            wire head_table = head[40];
            wire head_generation = head[39];
            wire [7:0] head_row = head[38:31];
            wire next_table = slot[1][40];
            wire [7:0] next_row = slot[1][38:31];

            // queue fill
            reg [8:0] level;
            reg [7:0] occupied;
            integer n;
            always @* begin
                for (n = 0; n < 9; n = n + 1)
                    level[n] = (count == n[3:0]);
                for (n = 0; n < 8; n = n + 1)
                    occupied[n] = (count > n[3:0]);
            end

            // pop
            wire head_live = insert_enable[head_table] & (head_generation == generation[head_table]);
            wire pop = ~rmw_active & (count != 4'd0);
            wire start = pop & head_live;
            wire discard = pop & ~head_live;
            wire single_write = start & ~head_written;
            wire rmw_start = start & head_written;

            // table port
            // The port registers hold the RMW entry while rmw_active is set and a copy of the
            // head otherwise, so the macro address and the merge compare start at a flop.
            assign ins_ce_a[bank] = (start | rmw_active) & ~port_table;
            assign ins_ce_b[bank] = (start | rmw_active) & port_table;
            assign ins_we[bank] = rmw_active | ~head_written;
            assign ins_merge[bank] = rmw_active;
            assign ins_rows[8*bank +: 8] = port_row;
            assign ins_entries[31*bank +: 31] = port_entry;
            assign write_done[bank] = single_write | rmw_active;

            // push after the pop
            wire [7:0] tail_at = pop ? level[8:1] : level[7:0];
            wire [7:0] second_at = {tail_at[6:0], 1'b0};
            wire full_after_pop = level[8] & rmw_active;
            wire room_for_two = (count < 4'd7) | (level[7] & ~rmw_active);
            wire [3:0] count_after_pop = count - {3'd0, pop};
            wire offer0 = offer_first[bank];
            wire offer1 = offer_second[bank];
            wire push0 = push_enable & offer0 & ~full_after_pop;
            wire push1 = push_enable & offer1 & room_for_two;
            wire [ENTRY_BITS-1:0] offer0_entry = offer_entry[ENTRY_BITS*(2*bank) +: ENTRY_BITS];
            wire [ENTRY_BITS-1:0] offer1_entry = offer_entry[ENTRY_BITS*(2*bank+1) +: ENTRY_BITS];
            wire [SLOT_BITS-1:0] new0 = {offer_table, push_generation, offer0_entry};
            wire [SLOT_BITS-1:0] new1 = {offer_table, push_generation, offer1_entry};

            assign bank_dropped[3*bank +: 3] = {offer_valid & offer1 & ~push1, offer_valid & offer0 & ~push0, discard};

            integer i;
            always @(posedge gclk) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (push0 && tail_at[i])
                        slot[i] <= new0;
                    else if (push1 && second_at[i])
                        slot[i] <= new1;
                    else if (pop && i < 7)
                        slot[i] <= slot[i + 1];
                end
            end

            wire take_offer = push0 & tail_at[0];
            wire [39:0] port_next = take_offer ? {offer_table, offer0_entry}
                                  : pop ? {next_table, slot[1][38:0]}
                                  : {head_table, head[38:0]};

            always @(posedge gclk) begin
                if (!rmw_start) begin
                    port_table <= port_next[39];
                    port_row <= port_next[38:31];
                    port_entry <= port_next[30:0];
                end
            end

            // written flag update
            // The table sets a row's flag one cycle after the macro write, from these registers,
            // and a table clear in the write cycle cancels the set as it clears the flags.
            wire write_valid = rmw_active | single_write;
            wire [1:0] flag_set_next = {write_valid & port_table & ~table_handover[1],
                                        write_valid & ~port_table & ~table_handover[0]};

            always @(posedge gclk) begin
                if (!rst_n)
                    flag_set <= 2'b00;
                else
                    flag_set <= flag_set_next;
            end

            always @(posedge gclk) begin
                flag_row <= port_row;
            end

            assign flag_sets[2*bank +: 2] = flag_set;
            assign flag_rows[8*bank +: 8] = flag_row;

            // written flag of the next head
            // The flag of whichever entry is the head next cycle is looked up now, and this
            // cycle's write and table clear are applied to it as the flag array will see them,
            // so the pop decision needs no lookup in the flag array. The array lags the writes
            // by one cycle, so the set still pending in flag_set is merged into each lookup.
            wire [255:0] flags_a = written_flags_a[256*bank +: 256];
            wire [255:0] flags_b = written_flags_b[256*bank +: 256];
            wire [7:0] offer_row = offer0_entry[38:31];
            wire next_stored = next_table ? flags_b[next_row] : flags_a[next_row];
            wire offer_stored = offer_table ? flags_b[offer_row] : flags_a[offer_row];
            wire next_flag = next_stored | (flag_set[next_table] & (flag_row == next_row));
            wire offer_flag = offer_stored | (flag_set[offer_table] & (flag_row == offer_row));

            wire port_is_head = (port_table == head_table) & (port_row == head_row);
            wire port_is_next = (port_table == next_table) & (port_row == next_row);
            wire port_is_offer = (port_table == offer_table) & (port_row == offer_row);

            wire head_flag_after = ~table_handover[head_table] & (head_written | (rmw_active & port_is_head));
            wire next_flag_after = ~table_handover[next_table] & (next_flag | (single_write & port_is_next));
            wire offer_flag_after = ~table_handover[offer_table] & (offer_flag | (write_valid & port_is_offer));

            wire head_written_next = take_offer ? offer_flag_after
                                   : pop ? next_flag_after
                                   : head_flag_after;

            // pending entries per table, as seen after this cycle
            reg [1:0] queue_has;
            reg [1:0] tail_has;
            integer k;
            always @* begin
                queue_has = 2'b00;
                tail_has = 2'b00;
                for (k = 0; k < 8; k = k + 1) begin
                    if (occupied[k]) begin
                        queue_has = queue_has | {slot[k][40], ~slot[k][40]};
                        if (k > 0)
                            tail_has = tail_has | {slot[k][40], ~slot[k][40]};
                    end
                end
            end

            wire [1:0] rmw_pending_next = {rmw_start & head_table, rmw_start & ~head_table};
            wire [1:0] push_pending_next = {push0 & offer_table, push0 & ~offer_table};
            wire [1:0] slot_pending_next = rmw_pending_next | push_pending_next | (pop ? tail_has : queue_has);

            always @(posedge gclk) begin
                if (!rst_n) begin
                    count <= 4'd0;
                    rmw_active <= 1'b0;
                    head_written <= 1'b0;
                    slot_pending <= 2'b00;
                end else begin
                    count <= count_after_pop + {3'd0, push0} + {3'd0, push1};
                    rmw_active <= rmw_start;
                    head_written <= head_written_next;
                    slot_pending <= slot_pending_next;
                end
            end

            assign queue_pending_a[bank] = slot_pending[0];
            assign queue_pending_b[bank] = slot_pending[1];
            assign queue_busy[bank] = (count != 4'd0) | rmw_active;
        end
    endgenerate

    assign flag_set_a = {flag_sets[2], flag_sets[0]};
    assign flag_set_b = {flag_sets[3], flag_sets[1]};
    assign flag_row0 = flag_rows[7:0];
    assign flag_row1 = flag_rows[15:8];

    assign ins_row0 = ins_rows[7:0];
    assign ins_row1 = ins_rows[15:8];
    assign ins_entry0 = ins_entries[30:0];
    assign ins_entry1 = ins_entries[61:31];

    assign insert_pending[0] = hash_pending[0] | (offer_valid & ~offer_table) | |queue_pending_a;
    assign insert_pending[1] = hash_pending[1] | (offer_valid & offer_table) | |queue_pending_b;

    // event counts
    // the drop flags are counted a cycle late, which only delays the event
    reg [5:0] late_dropped;
    reg [4:0] late_offer_part;

    always @(posedge gclk) begin
        if (!rst_n) begin
            late_dropped <= 6'd0;
            late_offer_part <= 5'd0;
        end else begin
            late_dropped <= bank_dropped;
            late_offer_part <= offer_valid ? offer_dropped : 5'd0;
        end
    end

    wire [1:0] bank0_dropped = {(late_dropped[0] & late_dropped[1]) | (late_dropped[2] & (late_dropped[0] | late_dropped[1])),
                                ^late_dropped[2:0]};
    wire [1:0] bank1_dropped = {(late_dropped[3] & late_dropped[4]) | (late_dropped[5] & (late_dropped[3] | late_dropped[4])),
                                ^late_dropped[5:3]};
    wire [2:0] bank_dropped_count = {1'b0, bank0_dropped} + {1'b0, bank1_dropped};

    // The sums for every possible queue drop count are formed from the offer stage registers
    // and the late count only selects one, to keep the adder off the queue decision path.
    wire [4:0] offer_part = late_offer_part;
    reg [4:0] dropped_total;
    always @* begin
        case (bank_dropped_count)
            3'd0: dropped_total = offer_part;
            3'd1: dropped_total = offer_part + 5'd1;
            3'd2: dropped_total = offer_part + 5'd2;
            3'd3: dropped_total = offer_part + 5'd3;
            3'd4: dropped_total = offer_part + 5'd4;
            3'd5: dropped_total = offer_part + 5'd5;
            default: dropped_total = offer_part + 5'd6;
        endcase
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            evt_inserts <= 2'd0;
            evt_inserts_dropped <= 5'd0;
        end else begin
            evt_inserts <= {1'b0, write_done[0]} + {1'b0, write_done[1]};
            evt_inserts_dropped <= dropped_total;
        end
    end

    // clock enable
    // The clock runs while anything is in flight, while an event count must return to zero and
    // during reset, so that the synchronous reset takes effect.
    assign clock_enable = ~rst_n
                        | anchor_valid
                        | offer_valid
                        | |queue_busy
                        | |flag_sets
                        | |table_handover
                        | (evt_inserts != 2'd0)
                        | (late_dropped != 6'd0)
                        | (late_offer_part != 5'd0)
                        | (evt_inserts_dropped != 5'd0);

endmodule
