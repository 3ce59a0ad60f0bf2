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
    input  wire [1:0]   ins_written_a,
    input  wire [1:0]   ins_written_b,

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
    reg [3:0] first_lane [0:1];
    reg [3:0] second_lane [0:1];
    reg [25:0] first_hash [0:1];
    reg [25:0] second_hash [0:1];
    reg [4:0] overflow_count;
    reg [4*ENTRY_BITS-1:0] offer_entry_next;
    integer b;
    integer l;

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

            first_lane[b] = 4'd0;
            second_lane[b] = 4'd0;
            first_hash[b] = 26'd0;
            second_hash[b] = 26'd0;
            for (l = 0; l < 16; l = l + 1) begin
                if (first_onehot[b][l]) begin
                    first_lane[b] = first_lane[b] | l[3:0];
                    first_hash[b] = first_hash[b] | {anchor_hash[27*l+1 +: 8], anchor_hash[27*l+9 +: 18]};
                end
                if (second_onehot[b][l]) begin
                    second_lane[b] = second_lane[b] | l[3:0];
                    second_hash[b] = second_hash[b] | {anchor_hash[27*l+1 +: 8], anchor_hash[27*l+9 +: 18]};
                end
            end

            offer_entry_next[ENTRY_BITS*(2*b) +: ENTRY_BITS] = {first_hash[b], {anchor_beat, first_lane[b]} - 13'd7};
            offer_entry_next[ENTRY_BITS*(2*b+1) +: ENTRY_BITS] = {second_hash[b], {anchor_beat, second_lane[b]} - 13'd7};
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
            reg rmw_table;
            reg [7:0] rmw_row;
            reg [30:0] rmw_entry;

            // slot layout {table, generation, row, tag, offset}
            wire [SLOT_BITS-1:0] head = slot[0];
            wire head_table = head[40];
            wire head_generation = head[39];
            wire [7:0] head_row = head[38:31];
            wire [30:0] head_entry = head[30:0];

            // pop
            wire head_live = insert_enable[head_table] & (head_generation == generation[head_table]);
            wire pop = ~rmw_active & (count != 4'd0);
            wire start = pop & head_live;
            wire discard = pop & ~head_live;
            wire row_written = head_table ? ins_written_b[bank] : ins_written_a[bank];
            wire single_write = start & ~row_written;
            wire rmw_start = start & row_written;

            assign ins_ce_a[bank] = (start & ~head_table) | (rmw_active & ~rmw_table);
            assign ins_ce_b[bank] = (start & head_table) | (rmw_active & rmw_table);
            assign ins_we[bank] = rmw_active | ~row_written;
            assign ins_merge[bank] = rmw_active;
            assign ins_rows[8*bank +: 8] = rmw_active ? rmw_row : head_row;
            assign ins_entries[31*bank +: 31] = rmw_active ? rmw_entry : head_entry;
            assign write_done[bank] = single_write | rmw_active;

            // push after the pop
            wire [3:0] count_after_pop = count - {3'd0, pop};
            wire offer0 = offer_first[bank];
            wire offer1 = offer_second[bank];
            wire push0 = push_enable & offer0 & ~count_after_pop[3];
            wire push1 = push_enable & offer1 & (count_after_pop < 4'd7);
            wire [SLOT_BITS-1:0] new0 = {offer_table, push_generation, offer_entry[ENTRY_BITS*(2*bank) +: ENTRY_BITS]};
            wire [SLOT_BITS-1:0] new1 = {offer_table, push_generation, offer_entry[ENTRY_BITS*(2*bank+1) +: ENTRY_BITS]};
            wire [1:0] push_dropped = {1'b0, offer_valid & offer0 & ~push0} + {1'b0, offer_valid & offer1 & ~push1};

            assign bank_dropped[3*bank +: 3] = {1'b0, push_dropped} + {2'b00, discard};

            integer i;
            always @(posedge gclk) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (push0 && count_after_pop == i[3:0])
                        slot[i] <= new0;
                    else if (push1 && count_after_pop + 4'd1 == i[3:0])
                        slot[i] <= new1;
                    else if (pop && i < 7)
                        slot[i] <= slot[i + 1];
                end
            end

            always @(posedge gclk) begin
                if (!rst_n) begin
                    count <= 4'd0;
                    rmw_active <= 1'b0;
                end else begin
                    count <= count_after_pop + {3'd0, push0} + {3'd0, push1};
                    rmw_active <= rmw_start;
                end
            end

            always @(posedge gclk) begin
                if (rmw_start) begin
                    rmw_table <= head_table;
                    rmw_row <= head_row;
                    rmw_entry <= head_entry;
                end
            end

            // pending entries per table
            reg [1:0] slot_pending;
            integer k;
            always @* begin
                slot_pending = {rmw_active & rmw_table, rmw_active & ~rmw_table};
                for (k = 0; k < 8; k = k + 1) begin
                    if (k < count) begin
                        slot_pending[0] = slot_pending[0] | ~slot[k][40];
                        slot_pending[1] = slot_pending[1] | slot[k][40];
                    end
                end
            end

            assign queue_pending_a[bank] = slot_pending[0];
            assign queue_pending_b[bank] = slot_pending[1];
            assign queue_busy[bank] = (count != 4'd0) | rmw_active;
        end
    endgenerate

    assign ins_row0 = ins_rows[7:0];
    assign ins_row1 = ins_rows[15:8];
    assign ins_entry0 = ins_entries[30:0];
    assign ins_entry1 = ins_entries[61:31];

    assign insert_pending[0] = hash_pending[0] | (offer_valid & ~offer_table) | |queue_pending_a;
    assign insert_pending[1] = hash_pending[1] | (offer_valid & offer_table) | |queue_pending_b;

    // event counts
    wire [4:0] dropped_total = (offer_valid ? offer_dropped : 5'd0)
                             + {2'b00, bank_dropped[2:0]}
                             + {2'b00, bank_dropped[5:3]};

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
                        | |table_handover
                        | (evt_inserts != 2'd0)
                        | (evt_inserts_dropped != 5'd0);

endmodule
