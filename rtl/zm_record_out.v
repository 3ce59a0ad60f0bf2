module zm_record_out (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rec_valid,
    input  wire        rec_header,
    input  wire        rec_match,
    input  wire        rec_close,
    input  wire        rec_after_reset,
    input  wire        rec_region_used,
    input  wire        rec_dropped,
    input  wire [11:0] rec_seq,
    input  wire [47:0] rec_region_addr,
    input  wire [13:0] rec_length,
    input  wire [12:0] rec_region_offset,
    input  wire [12:0] rec_input_offset,
    input  wire [5:0]  rec_demand,
    input  wire        rec_header_room,

    output reg  [63:0] m_rec_tdata,
    output reg         m_rec_tvalid,
    output reg         m_rec_tlast,
    input  wire        m_rec_tready,

    output reg         rec_room,
    output wire        record_idle
);

    localparam [5:0] CAPACITY = 6'd18;

    integer i;

    // record formats
    wire [63:0] header_word = {1'b1, rec_after_reset, rec_region_used, rec_dropped, rec_seq, rec_region_addr};
    wire [63:0] match_word = {18'd0, rec_length, 3'd0, rec_region_offset, 3'd0, rec_input_offset};

    // holding register, its tlast is known only at the next record or the frame end
    reg        hold_valid;
    reg [63:0] hold_word;

    wire       take_header = rec_valid && rec_header;
    wire       take_match = rec_valid && rec_match;
    wire       close = rec_valid && rec_close;

    // at most two of the hold, the header and the match exist at once, because
    // a header always follows a closed frame and so finds the hold empty. the
    // write count is decoded from these flags rather than added, to keep the
    // bank enables short.
    wire [63:0] first_in = take_header ? header_word : match_word;
    wire [63:0] write_word0 = hold_valid ? hold_word : first_in;
    wire        any_in = take_header || take_match;
    wire        one_or_more = hold_valid || any_in;
    wire        two_or_more = (hold_valid && any_in) || (take_header && take_match);
    wire        write0 = close ? one_or_more : two_or_more;
    wire        write1 = close && two_or_more;
    wire        hold_next = !close && one_or_more;
    wire [63:0] hold_word_next = take_match ? match_word : first_in;

    // fifo in two banks so that two records can be written in one cycle
    reg [64:0] bank_even [0:7];
    reg [64:0] bank_odd [0:7];
    reg [3:0]  write_ptr;
    reg [3:0]  read_ptr;
    reg [4:0]  fifo_count;

    wire        last0 = close && !write1;
    wire        last1 = close;
    wire [3:0]  write_ptr1 = write_ptr + 4'd1;
    wire [3:0]  write_ptr2 = write_ptr + 4'd2;
    wire [64:0] entry0 = {last0, write_word0};
    wire [64:0] entry1 = {last1, match_word};

    wire        fifo_empty = fifo_count == 5'd0;
    wire        load_output = !fifo_empty && (!m_rec_tvalid || m_rec_tready);
    wire [64:0] head_entry = read_ptr[0] ? bank_odd[read_ptr[3:1]] : bank_even[read_ptr[3:1]];

    // fifo level, the sums are formed from the register alone and selected late
    wire [4:0]  fifo_count_less = fifo_count - 5'd1;
    wire [4:0]  fifo_count_more = fifo_count + 5'd1;
    wire [4:0]  fifo_count_most = fifo_count + 5'd2;
    reg  [4:0]  fifo_count_next;

    always @(*) begin
        case ({write1, write0 && !write1, load_output})
            3'b001:  fifo_count_next = fifo_count_less;
            3'b010:  fifo_count_next = fifo_count_more;
            3'b100:  fifo_count_next = fifo_count_most;
            3'b101:  fifo_count_next = fifo_count_more;
            default: fifo_count_next = fifo_count;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            write_ptr <= 4'd0;
            read_ptr <= 4'd0;
            fifo_count <= 5'd0;
        end else begin
            if (rec_valid)
                hold_valid <= hold_next;
            if (write1)
                write_ptr <= write_ptr2;
            else if (write0)
                write_ptr <= write_ptr1;
            if (load_output)
                read_ptr <= read_ptr + 4'd1;
            fifo_count <= fifo_count_next;
        end
    end

    always @(posedge clk) begin
        if (hold_next && any_in)
            hold_word <= hold_word_next;
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (write0 && !write_ptr[0] && write_ptr[3:1] == i[2:0])
                bank_even[i] <= entry0;
            if (write1 && !write_ptr1[0] && write_ptr1[3:1] == i[2:0])
                bank_even[i] <= entry1;
            if (write0 && write_ptr[0] && write_ptr[3:1] == i[2:0])
                bank_odd[i] <= entry0;
            if (write1 && write_ptr1[0] && write_ptr1[3:1] == i[2:0])
                bank_odd[i] <= entry1;
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            m_rec_tvalid <= 1'b0;
            m_rec_tlast <= 1'b0;
        end else if (load_output) begin
            m_rec_tvalid <= 1'b1;
            m_rec_tlast <= head_entry[64];
        end else if (m_rec_tready) begin
            m_rec_tvalid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_output)
            m_rec_tdata <= head_entry[63:0];
    end

    // room for everything the verify may still send, counted against the
    // hold, the fifo and the output register
    wire [5:0] used = {1'b0, fifo_count} + {5'd0, hold_valid} + {5'd0, m_rec_tvalid};

    always @(posedge clk) begin
        if (!rst_n)
            rec_room <= 1'b0;
        else
            rec_room <= rec_header_room && (CAPACITY - used >= rec_demand);
    end

    assign record_idle = fifo_empty && !hold_valid && !m_rec_tvalid;

`ifndef SYNTHESIS
    wire [1:0] write_count = {write1, write0 && !write1};

    // checks start once a reset has been seen, because the state is random before it
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(rec_valid && hold_valid && take_header))
                else $error("header while a record is held");
            assert ({1'b0, fifo_count} + {4'd0, write_count} <= 6'd16)
                else $error("record fifo overflow");
            assert (!(close && !one_or_more))
                else $error("frame closed without a record");
        end
    end
`endif

endmodule
