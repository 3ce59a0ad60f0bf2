module zumaia_mf #(
    parameter SKETCH_K = 6
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          pclk,
    input  wire          presetn,

    input  wire [63:0]   s_data_tdata,
    input  wire          s_data_tvalid,
    input  wire          s_data_tlast,
    input  wire [47:0]   s_data_tuser,
    output wire          s_data_tready,

    output wire [63:0]   m_rec_tdata,
    output wire          m_rec_tvalid,
    output wire          m_rec_tlast,
    input  wire          m_rec_tready,

    output wire          m_pf_valid,
    input  wire          m_pf_ready,
    output wire [47:0]   m_pf_addr,
    output wire [1:0]    m_pf_id,

    input  wire [127:0]  s_reg_tdata,
    input  wire          s_reg_tvalid,
    input  wire          s_reg_tlast,
    input  wire [1:0]    s_reg_tid,
    output wire          s_reg_tready,

    input  wire [11:0]   apb_paddr,
    input  wire          apb_psel,
    input  wire          apb_penable,
    input  wire          apb_pwrite,
    input  wire [31:0]   apb_pwdata,
    output wire [31:0]   apb_prdata,
    output wire          apb_pready,
    output wire          apb_pslverr,

    input  wire          scan_en,
    input  wire          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]   scan_out
);

    // chains are stitched by the flow
    assign scan_out = 16'd0;

    // resets
    wire main_rst_n;
    wire apb_rst_n;

    zm_reset_sync u_main_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (main_rst_n)
    );

    zm_reset_sync u_apb_reset (
        .clk         (pclk),
        .reset_in_n  (presetn),
        .test_mode   (test_mode),
        .reset_out_n (apb_rst_n)
    );

    // apb registers
    wire                  apb_enable;
    wire [4:0]            apb_anchor_mask;
    wire [3:0]            apb_threshold;
    wire [13:0]           apb_min_match;
    wire [6:0]            apb_min_age;
    wire [32*SKETCH_K-1:0] apb_salt;
    wire                  apb_reset_flag;
    wire                  count_req;
    wire                  count_ack;
    wire [15*32-1:0]      snapshot;
    wire                  main_idle;
    wire                  main_running;
    wire                  main_reset_flag;

    zm_apb_regs #(
        .SKETCH_K (SKETCH_K)
    ) u_apb_regs (
        .pclk            (pclk),
        .presetn         (apb_rst_n),
        .paddr           (apb_paddr),
        .psel            (apb_psel),
        .penable         (apb_penable),
        .pwrite          (apb_pwrite),
        .pwdata          (apb_pwdata),
        .prdata          (apb_prdata),
        .pready          (apb_pready),
        .pslverr         (apb_pslverr),
        .ctrl_enable     (apb_enable),
        .anchor_mask     (apb_anchor_mask),
        .threshold       (apb_threshold),
        .min_match       (apb_min_match),
        .min_age         (apb_min_age),
        .salt            (apb_salt),
        .apb_reset_flag  (apb_reset_flag),
        .count_req       (count_req),
        .main_idle       (main_idle),
        .main_running    (main_running),
        .main_reset_flag (main_reset_flag),
        .count_ack       (count_ack),
        .snapshot        (snapshot)
    );

    // main domain control
    wire                  accept_frames;
    wire                  cfg_capture;
    wire [4:0]            cfg_anchor_mask;
    wire [3:0]            cfg_threshold;
    wire [13:0]           cfg_min_match;
    wire [6:0]            cfg_min_age;
    wire [32*SKETCH_K-1:0] cfg_salt;
    wire                  apb_in_reset;
    wire                  both_reset;
    wire                  in_frame;
    wire                  selector_idle;
    wire                  region_idle;
    wire                  verify_idle;
    wire                  record_idle;

    zm_control #(
        .SKETCH_K (SKETCH_K)
    ) u_control (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .apb_enable      (apb_enable),
        .apb_reset_flag  (apb_reset_flag),
        .apb_anchor_mask (apb_anchor_mask),
        .apb_threshold   (apb_threshold),
        .apb_min_match   (apb_min_match),
        .apb_min_age     (apb_min_age),
        .apb_salt        (apb_salt),
        .frame_open      (in_frame),
        .selector_idle   (selector_idle),
        .region_idle     (region_idle),
        .verify_idle     (verify_idle),
        .record_empty    (record_idle),
        .accept_frames   (accept_frames),
        .running         (main_running),
        .idle            (main_idle),
        .cfg_capture     (cfg_capture),
        .cfg_anchor_mask (cfg_anchor_mask),
        .cfg_threshold   (cfg_threshold),
        .cfg_min_match   (cfg_min_match),
        .cfg_min_age     (cfg_min_age),
        .cfg_salt        (cfg_salt),
        .main_reset_flag (main_reset_flag),
        .apb_in_reset    (apb_in_reset),
        .both_reset      (both_reset)
    );

    // ingest
    wire        rec_room;
    wire        beat_valid;
    wire [63:0] beat_data;
    wire        beat_first;
    wire        beat_last;
    wire [11:0] beat_seq;
    wire [9:0]  beat_index;
    wire        frame_start;
    wire [47:0] frame_addr;
    wire        frame_dropped;
    wire        frame_after_reset;
    wire        evt_superblocks;
    wire        evt_beats_dropped;

    zm_ingest u_ingest (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .s_data_tdata      (s_data_tdata),
        .s_data_tvalid     (s_data_tvalid),
        .s_data_tready     (s_data_tready),
        .s_data_tlast      (s_data_tlast),
        .s_data_tuser      (s_data_tuser),
        .accept_frames     (accept_frames),
        .rec_room          (rec_room),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_first        (beat_first),
        .beat_last         (beat_last),
        .beat_seq          (beat_seq),
        .beat_index        (beat_index),
        .frame_start       (frame_start),
        .frame_addr        (frame_addr),
        .frame_dropped     (frame_dropped),
        .frame_after_reset (frame_after_reset),
        /* verilator lint_off PINCONNECTEMPTY */
        .frame_end         (),
        /* verilator lint_on PINCONNECTEMPTY */
        .in_frame          (in_frame),
        .evt_superblocks   (evt_superblocks),
        .evt_beats_dropped (evt_beats_dropped)
    );

    // fingerprint
    wire         fp_valid;
    wire [255:0] fp_hash;
    wire [7:0]   fp_anchor;
    wire         fp_first;
    wire         fp_last;
    wire [11:0]  fp_seq;
    wire [9:0]   fp_beat;

    zm_fingerprint u_fingerprint (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_seq        (beat_seq),
        .beat_index      (beat_index),
        .cfg_anchor_mask (cfg_anchor_mask),
        .fp_valid        (fp_valid),
        .fp_hash         (fp_hash),
        /* verilator lint_off PINCONNECTEMPTY */
        .fp_shingle_ok   (),
        /* verilator lint_on PINCONNECTEMPTY */
        .fp_anchor       (fp_anchor),
        .fp_first        (fp_first),
        .fp_last         (fp_last),
        .fp_seq          (fp_seq),
        .fp_beat         (fp_beat)
    );

    // sketch
    wire                  sketch_valid;
    wire [16*SKETCH_K-1:0] sketch;
    wire [11:0]           sketch_seq;

    zm_sketch #(
        .SKETCH_K (SKETCH_K)
    ) u_sketch (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .test_enable  (scan_en),
        .fp_valid     (fp_valid),
        .fp_hash      (fp_hash),
        .fp_first     (fp_first),
        .fp_last      (fp_last),
        .fp_seq       (fp_seq),
        .cfg_salt     (cfg_salt),
        .sketch_valid (sketch_valid),
        .sketch       (sketch),
        .sketch_seq   (sketch_seq)
    );

    // sketch store and selector
    wire        sel_req_valid;
    wire [47:0] sel_req_addr;
    wire [11:0] sel_req_target;
    wire        evt_sketches_skipped;

    zm_selector #(
        .SKETCH_K (SKETCH_K)
    ) u_selector (
        .clk                  (clk),
        .rst_n                (main_rst_n),
        .test_enable          (scan_en),
        .beat_valid           (beat_valid),
        .beat_last            (beat_last),
        .beat_seq             (beat_seq),
        .frame_start          (frame_start),
        .frame_addr           (frame_addr),
        .sketch_valid         (sketch_valid),
        .sketch               (sketch),
        .sketch_seq           (sketch_seq),
        .cfg_threshold        (cfg_threshold),
        .cfg_min_age          (cfg_min_age),
        .cfg_capture          (cfg_capture),
        .sel_req_valid        (sel_req_valid),
        .sel_req_addr         (sel_req_addr),
        .sel_req_target       (sel_req_target),
        .evt_sketches_skipped (evt_sketches_skipped),
        .selector_idle        (selector_idle)
    );

    // prefetch and region intake
    wire         sb_done;
    wire [11:0]  sb_done_seq;
    wire         region_beat_valid;
    wire         region_beat_table;
    wire [8:0]   region_beat_index;
    wire [127:0] region_beat_data;
    wire [1:0]   table_handover;
    wire [1:0]   insert_enable;
    wire [1:0]   insert_pending;
    wire         region_used;
    wire [47:0]  region_addr;
    wire         evt_prefetches;
    wire         evt_prefetches_cancelled;
    wire         evt_regions_used;
    wire         evt_region_beats_drained;

    zm_prefetch u_prefetch (
        .clk                      (clk),
        .rst_n                    (main_rst_n),
        .both_reset               (both_reset),
        .sel_req_valid            (sel_req_valid),
        .sel_req_addr             (sel_req_addr),
        .sel_req_target           (sel_req_target),
        .frame_start              (frame_start),
        .frame_seq                (beat_seq),
        .frame_dropped            (frame_dropped),
        .sb_done                  (sb_done),
        .sb_done_seq              (sb_done_seq),
        .m_pf_valid               (m_pf_valid),
        .m_pf_ready               (m_pf_ready),
        .m_pf_addr                (m_pf_addr),
        .m_pf_id                  (m_pf_id),
        .s_reg_tdata              (s_reg_tdata),
        .s_reg_tvalid             (s_reg_tvalid),
        .s_reg_tlast              (s_reg_tlast),
        .s_reg_tid                (s_reg_tid),
        .s_reg_tready             (s_reg_tready),
        .beat_valid               (region_beat_valid),
        .beat_table               (region_beat_table),
        .beat_index               (region_beat_index),
        .beat_data                (region_beat_data),
        .table_handover           (table_handover),
        .insert_enable            (insert_enable),
        .insert_pending           (insert_pending),
        .region_used              (region_used),
        .region_addr              (region_addr),
        .region_idle              (region_idle),
        .evt_prefetches           (evt_prefetches),
        .evt_prefetches_cancelled (evt_prefetches_cancelled),
        .evt_regions_used         (evt_regions_used),
        .evt_region_beats_drained (evt_region_beats_drained)
    );

    // region hash and table builder
    wire         anchor_valid;
    wire         anchor_table;
    wire [8:0]   anchor_beat;
    wire [15:0]  anchor;
    wire [431:0] anchor_hash;
    wire [1:0]   hash_pending;

    zm_region_hash u_region_hash (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .cfg_anchor_mask (cfg_anchor_mask),
        .beat_valid      (region_beat_valid),
        .beat_table      (region_beat_table),
        .beat_index      (region_beat_index),
        .beat_data       (region_beat_data),
        .anchor_valid    (anchor_valid),
        .anchor_table    (anchor_table),
        .anchor_beat     (anchor_beat),
        .anchor          (anchor),
        .anchor_hash     (anchor_hash),
        .hash_pending    (hash_pending)
    );

    wire [1:0]  ins_ce_a;
    wire [1:0]  ins_ce_b;
    wire [1:0]  ins_we;
    wire [1:0]  ins_merge;
    wire [7:0]  ins_row0;
    wire [7:0]  ins_row1;
    wire [30:0] ins_entry0;
    wire [30:0] ins_entry1;
    wire [1:0]  flag_set_a;
    wire [1:0]  flag_set_b;
    wire [7:0]  flag_row0;
    wire [7:0]  flag_row1;
    wire [511:0] written_flags_a;
    wire [511:0] written_flags_b;
    wire [1:0]  evt_inserts;
    wire [4:0]  evt_inserts_dropped;

    zm_builder u_builder (
        .clk                 (clk),
        .rst_n               (main_rst_n),
        .test_enable         (scan_en),
        .anchor_valid        (anchor_valid),
        .anchor_table        (anchor_table),
        .anchor_beat         (anchor_beat),
        .anchor              (anchor),
        .anchor_hash         (anchor_hash),
        .hash_pending        (hash_pending),
        .insert_enable       (insert_enable),
        .table_handover      (table_handover),
        .insert_pending      (insert_pending),
        .ins_ce_a            (ins_ce_a),
        .ins_ce_b            (ins_ce_b),
        .ins_we              (ins_we),
        .ins_merge           (ins_merge),
        .ins_row0            (ins_row0),
        .ins_row1            (ins_row1),
        .ins_entry0          (ins_entry0),
        .ins_entry1          (ins_entry1),
        .written_flags_a     (written_flags_a),
        .written_flags_b     (written_flags_b),
        .flag_set_a          (flag_set_a),
        .flag_set_b          (flag_set_b),
        .flag_row0           (flag_row0),
        .flag_row1           (flag_row1),
        .evt_inserts         (evt_inserts),
        .evt_inserts_dropped (evt_inserts_dropped)
    );

    // hash tables, a for even superblocks and b for odd
    wire [1:0]  lk_valid_a;
    wire [1:0]  lk_valid_b;
    wire [7:0]  lk_row0;
    wire [7:0]  lk_row1;
    wire [17:0] lk_tag0;
    wire [17:0] lk_tag1;
    wire [1:0]  lk_hit_a;
    wire [12:0] lk_offset_a0;
    wire [12:0] lk_offset_a1;
    wire [1:0]  lk_hit_b;
    wire [12:0] lk_offset_b0;
    wire [12:0] lk_offset_b1;

    zm_hash_table u_table_a (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .test_enable   (scan_en),
        .clear_written (table_handover[0]),
        .ins_ce        (ins_ce_a),
        .ins_we        (ins_we),
        .ins_merge     (ins_merge),
        .ins_row0      (ins_row0),
        .ins_row1      (ins_row1),
        .ins_entry0    (ins_entry0),
        .ins_entry1    (ins_entry1),
        .flag_set      (flag_set_a),
        .flag_row0     (flag_row0),
        .flag_row1     (flag_row1),
        .written_flags (written_flags_a),
        .lk_valid      (lk_valid_a),
        .lk_row0       (lk_row0),
        .lk_row1       (lk_row1),
        .lk_tag0       (lk_tag0),
        .lk_tag1       (lk_tag1),
        .lk_hit        (lk_hit_a),
        .lk_offset0    (lk_offset_a0),
        .lk_offset1    (lk_offset_a1)
    );

    zm_hash_table u_table_b (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .test_enable   (scan_en),
        .clear_written (table_handover[1]),
        .ins_ce        (ins_ce_b),
        .ins_we        (ins_we),
        .ins_merge     (ins_merge),
        .ins_row0      (ins_row0),
        .ins_row1      (ins_row1),
        .ins_entry0    (ins_entry0),
        .ins_entry1    (ins_entry1),
        .flag_set      (flag_set_b),
        .flag_row0     (flag_row0),
        .flag_row1     (flag_row1),
        .written_flags (written_flags_b),
        .lk_valid      (lk_valid_b),
        .lk_row0       (lk_row0),
        .lk_row1       (lk_row1),
        .lk_tag0       (lk_tag0),
        .lk_tag1       (lk_tag1),
        .lk_hit        (lk_hit_b),
        .lk_offset0    (lk_offset_b0),
        .lk_offset1    (lk_offset_b1)
    );

    // region buffers, a for even superblocks and b for odd
    wire         rd_en_a;
    wire         rd_en_b;
    wire [7:0]   rd_addr_even;
    wire [7:0]   rd_addr_odd;
    wire [255:0] rd_data_a;
    wire [255:0] rd_data_b;

    zm_region_buffer u_buffer_a (
        .clk          (clk),
        .test_enable  (scan_en),
        .wr_en        (region_beat_valid & ~region_beat_table),
        .wr_beat      (region_beat_index),
        .wr_data      (region_beat_data),
        .rd_en        (rd_en_a),
        .rd_addr_even (rd_addr_even),
        .rd_addr_odd  (rd_addr_odd),
        .rd_data      (rd_data_a)
    );

    zm_region_buffer u_buffer_b (
        .clk          (clk),
        .test_enable  (scan_en),
        .wr_en        (region_beat_valid & region_beat_table),
        .wr_beat      (region_beat_index),
        .wr_data      (region_beat_data),
        .rd_en        (rd_en_b),
        .rd_addr_even (rd_addr_even),
        .rd_addr_odd  (rd_addr_odd),
        .rd_data      (rd_data_b)
    );

    // probe
    wire [1:0]  hit_valid;
    wire [2:0]  hit_seq;
    wire [12:0] hit_start0;
    wire [12:0] hit_offset0;
    wire [12:0] hit_start1;
    wire [12:0] hit_offset1;
    wire [1:0]  evt_probes;
    wire [2:0]  evt_probes_dropped;
    wire [1:0]  evt_hits;

    // the fingerprint registers its result two edges after the ingest register
    zm_probe #(
        .FP_LATENCY (2),
        .BEAT_DELAY (0)
    ) u_probe (
        .clk                (clk),
        .rst_n              (main_rst_n),
        .frame_start        (frame_start),
        .frame_seq          (beat_seq[1:0]),
        .region_used        (region_used),
        .beat_valid         (beat_valid),
        .beat_first         (beat_first),
        .beat_seq           (beat_seq[2:0]),
        .fp_valid           (fp_valid),
        .fp_hash            (fp_hash),
        .fp_anchor          (fp_anchor),
        .fp_seq             (fp_seq[2:0]),
        .fp_beat            (fp_beat),
        .lk_valid_a         (lk_valid_a),
        .lk_valid_b         (lk_valid_b),
        .lk_row0            (lk_row0),
        .lk_row1            (lk_row1),
        .lk_tag0            (lk_tag0),
        .lk_tag1            (lk_tag1),
        .lk_hit_a           (lk_hit_a),
        .lk_offset_a0       (lk_offset_a0),
        .lk_offset_a1       (lk_offset_a1),
        .lk_hit_b           (lk_hit_b),
        .lk_offset_b0       (lk_offset_b0),
        .lk_offset_b1       (lk_offset_b1),
        .hit_valid          (hit_valid),
        .hit_seq            (hit_seq),
        .hit_start0         (hit_start0),
        .hit_offset0        (hit_offset0),
        .hit_start1         (hit_start1),
        .hit_offset1        (hit_offset1),
        .evt_probes         (evt_probes),
        .evt_probes_dropped (evt_probes_dropped),
        .evt_hits           (evt_hits)
    );

    // verify
    wire        rec_valid;
    wire        rec_header;
    wire        rec_match;
    wire        rec_close;
    wire        rec_after_reset;
    wire        rec_region_used;
    wire        rec_dropped;
    wire [11:0] rec_seq;
    wire [47:0] rec_region_addr;
    wire [13:0] rec_length;
    wire [12:0] rec_region_offset;
    wire [12:0] rec_input_offset;
    wire [5:0]  rec_demand;
    wire        rec_header_room;
    wire [1:0]  evt_hits_dropped;
    wire        evt_shingle_mismatches;
    wire        evt_records;

    zm_verify u_verify (
        .clk                    (clk),
        .rst_n                  (main_rst_n),
        .test_enable            (scan_en),
        .beat_valid             (beat_valid),
        .beat_data              (beat_data),
        .beat_first             (beat_first),
        .beat_last              (beat_last),
        .beat_seq               (beat_seq[2:0]),
        .frame_start            (frame_start),
        .frame_seq              (beat_seq),
        .frame_dropped          (frame_dropped),
        .frame_after_reset      (frame_after_reset),
        .region_used            (region_used),
        .region_addr            (region_addr),
        .hit_valid              (hit_valid),
        .hit_seq                (hit_seq),
        .hit_start0             (hit_start0),
        .hit_offset0            (hit_offset0),
        .hit_start1             (hit_start1),
        .hit_offset1            (hit_offset1),
        .cfg_min_match          (cfg_min_match),
        .rd_en_a                (rd_en_a),
        .rd_en_b                (rd_en_b),
        .rd_addr_even           (rd_addr_even),
        .rd_addr_odd            (rd_addr_odd),
        .rd_data_a              (rd_data_a),
        .rd_data_b              (rd_data_b),
        .rec_valid              (rec_valid),
        .rec_header             (rec_header),
        .rec_match              (rec_match),
        .rec_close              (rec_close),
        .rec_after_reset        (rec_after_reset),
        .rec_region_used        (rec_region_used),
        .rec_dropped            (rec_dropped),
        .rec_seq                (rec_seq),
        .rec_region_addr        (rec_region_addr),
        .rec_length             (rec_length),
        .rec_region_offset      (rec_region_offset),
        .rec_input_offset       (rec_input_offset),
        .rec_demand             (rec_demand),
        .rec_header_room        (rec_header_room),
        .sb_done                (sb_done),
        .sb_done_seq            (sb_done_seq),
        .evt_hits_dropped       (evt_hits_dropped),
        .evt_shingle_mismatches (evt_shingle_mismatches),
        .evt_records            (evt_records),
        .verify_idle            (verify_idle)
    );

    // record output
    zm_record_out u_record_out (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .rec_valid         (rec_valid),
        .rec_header        (rec_header),
        .rec_match         (rec_match),
        .rec_close         (rec_close),
        .rec_after_reset   (rec_after_reset),
        .rec_region_used   (rec_region_used),
        .rec_dropped       (rec_dropped),
        .rec_seq           (rec_seq),
        .rec_region_addr   (rec_region_addr),
        .rec_length        (rec_length),
        .rec_region_offset (rec_region_offset),
        .rec_input_offset  (rec_input_offset),
        .rec_demand        (rec_demand),
        .rec_header_room   (rec_header_room),
        .m_rec_tdata       (m_rec_tdata),
        .m_rec_tvalid      (m_rec_tvalid),
        .m_rec_tlast       (m_rec_tlast),
        .m_rec_tready      (m_rec_tready),
        .rec_room          (rec_room),
        .record_idle       (record_idle)
    );

    // counters
    zm_counters #(
        .EVENT_WIDTH (5)
    ) u_counters (
        .clk                      (clk),
        .rst_n                    (main_rst_n),
        .apb_in_reset             (apb_in_reset),
        .evt_superblocks          ({4'd0, evt_superblocks}),
        .evt_beats_dropped        ({4'd0, evt_beats_dropped}),
        .evt_sketches_skipped     ({4'd0, evt_sketches_skipped}),
        .evt_prefetches           ({4'd0, evt_prefetches}),
        .evt_prefetches_cancelled ({4'd0, evt_prefetches_cancelled}),
        .evt_regions_used         ({4'd0, evt_regions_used}),
        .evt_region_beats_drained ({4'd0, evt_region_beats_drained}),
        .evt_inserts              ({3'd0, evt_inserts}),
        .evt_inserts_dropped      (evt_inserts_dropped),
        .evt_probes               ({3'd0, evt_probes}),
        .evt_probes_dropped       ({2'd0, evt_probes_dropped}),
        .evt_hits                 ({3'd0, evt_hits}),
        .evt_hits_dropped         ({3'd0, evt_hits_dropped}),
        .evt_shingle_mismatches   ({4'd0, evt_shingle_mismatches}),
        .evt_records              ({4'd0, evt_records}),
        .count_req                (count_req),
        .count_ack                (count_ack),
        .snapshot                 (snapshot)
    );

endmodule
