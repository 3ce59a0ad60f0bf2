module zm_ingest (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] s_data_tdata,
    input  wire        s_data_tvalid,
    output wire        s_data_tready,
    input  wire        s_data_tlast,
    input  wire [47:0] s_data_tuser,

    input  wire        accept_frames,
    input  wire        rec_room,

    output reg         beat_valid,
    output reg  [63:0] beat_data,
    output reg         beat_first,
    output reg         beat_last,
    output reg  [11:0] beat_seq,
    output reg  [9:0]  beat_index,

    output reg         frame_start,
    output reg  [47:0] frame_addr,
    output reg         frame_dropped,
    output wire        frame_after_reset,
    output reg         frame_end,

    output reg         in_frame,
    output reg         evt_superblocks,
    output reg         evt_beats_dropped
);

    reg drop_frame;

    wire accept = s_data_tvalid & s_data_tready;
    wire first = ~in_frame;
    wire over_length = in_frame & (beat_index == 10'd1023);
    wire drop_beat = drop_frame | over_length;

    // only the first frame after reset is dropped
    assign frame_after_reset = frame_dropped;

    // handshake
    assign s_data_tready = rst_n & rec_room & (in_frame | accept_frames);

    // data is taken every cycle and qualified by beat_valid
    always @(posedge clk) begin
        beat_data <= s_data_tdata;
        frame_addr <= s_data_tuser;
    end

    // frame state
    always @(posedge clk) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            drop_frame <= 1'b1;
        end else if (accept) begin
            in_frame <= ~s_data_tlast;
            if (s_data_tlast)
                drop_frame <= 1'b0;
        end
    end

    // the counter starts one below zero so that the first frame after reset gets sequence number 0
    always @(posedge clk) begin
        if (!rst_n)
            beat_seq <= 12'hfff;
        else if (accept & first)
            beat_seq <= beat_seq + 12'd1;
    end

    // beat position, held at 1023 while an over-length tail is dropped
    always @(posedge clk) begin
        if (!rst_n)
            beat_index <= 10'd0;
        else if (accept & first)
            beat_index <= 10'd0;
        else if (accept & ~over_length)
            beat_index <= beat_index + 10'd1;
    end

    // beat stream
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
        end else begin
            beat_valid <= accept & ~drop_beat;
            beat_first <= first;
            beat_last <= s_data_tlast | (in_frame & (beat_index == 10'd1022));
        end
    end

    // frame events
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            frame_dropped <= 1'b0;
            frame_end <= 1'b0;
        end else begin
            frame_start <= accept & first;
            frame_dropped <= drop_frame;
            frame_end <= accept & s_data_tlast;
        end
    end

    // counter events
    always @(posedge clk) begin
        if (!rst_n) begin
            evt_superblocks <= 1'b0;
            evt_beats_dropped <= 1'b0;
        end else begin
            evt_superblocks <= accept & first;
            evt_beats_dropped <= accept & drop_beat;
        end
    end

endmodule
