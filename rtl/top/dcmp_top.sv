// Link decompressor top
module dcmp_top (
    input  logic        clk_link,
    input  logic        rst_link_n,
    input  logic [63:0] link_data,
    input  logic        link_valid,
    input  logic        clk_core,
    input  logic        rst_core_n,
    output logic [3:0]  bf_valid,
    input  logic [3:0]  bf_ready,
    output logic [63:0] bf_sample0,
    output logic [63:0] bf_sample1,
    output logic [11:0] bf_channel,
    output logic [39:0] bf_depth,
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        test_mode,
    input  logic        test_scan_en,
    input  logic [15:0] test_scan_in,
    output logic [15:0] test_scan_out,
    input  logic        test_mbist_en,
    output logic        test_mbist_done,
    output logic        test_mbist_fail
);

    logic link_rst_n;
    logic core_rst_n;
    logic reg_rst_n;

    logic        word_valid;
    logic [63:0] word_data;
    logic        locked;
    logic        lock_loss;
    logic        write_header;
    logic        write_payload;
    logic        payload_odd;
    logic        payload_last;
    logic [63:0] write_word;
    logic        frame_pass;
    logic        frame_drop;
    logic        crc_fail;
    logic        header_fail;
    logic        stray_word;
    logic        overflow;
    logic [3:0]  link_events;
    logic [3:0]  core_events;

    logic         fifo_available;
    logic [129:0] fifo_entry;
    logic         fifo_read;
    logic         fifo_boundary;

    logic [159:0] channel_map;
    logic [10:0]  line_depth;
    logic         deaggregator_idle;
    logic [3:0]   send_valid;
    logic         send_first;
    logic [127:0] send_data;
    logic [3:0]   release_word;
    logic [3:0]   release_head;
    logic         count_frame;
    logic         count_queue_drop;
    logic         count_bist_drop;
    logic         count_continuity;
    logic [3:0]   suppressed;

    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_write_data;
    logic [31:0] access_read_data;
    logic        lock_sync;

    logic        bist_request;
    logic        bist_active;
    logic        bist_running;
    logic        mbist_en;
    logic        mbist_men;
    logic        mbist_wen;
    logic        mbist_ren;
    logic [8:0]  mbist_addr;
    logic        mbist_data;
    logic        mbist_compare;
    logic        mbist_expect;
    logic        mbist_clear;
    logic [15:0] mbist_fail;

    // Reset synchronizers
    reset_sync u_link_reset (
        .clk       (clk_link),
        .rst_n_in  (rst_link_n),
        .test_mode (test_mode),
        .rst_n_out (link_rst_n)
    );

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_n_in  (rst_reg_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_n)
    );

    // Link domain
    lane_deskew u_deskew (
        .clk        (clk_link),
        .rst_n      (link_rst_n),
        .test_mode  (test_mode),
        .link_data  (link_data),
        .link_valid (link_valid),
        .word_valid (word_valid),
        .word_data  (word_data),
        .locked     (locked),
        .lock_loss  (lock_loss)
    );

    frame_crc u_framer (
        .clk           (clk_link),
        .rst_n         (link_rst_n),
        .locked        (locked),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .write_header  (write_header),
        .write_payload (write_payload),
        .payload_odd   (payload_odd),
        .payload_last  (payload_last),
        .write_word    (write_word),
        .frame_pass    (frame_pass),
        .frame_drop    (frame_drop),
        .crc_fail      (crc_fail),
        .header_fail   (header_fail),
        .stray_word    (stray_word)
    );

    // Link to core
    link_fifo u_fifo (
        .clk_link       (clk_link),
        .link_rst_n     (link_rst_n),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .locked         (locked),
        .write_header   (write_header),
        .write_payload  (write_payload),
        .payload_odd    (payload_odd),
        .payload_last   (payload_last),
        .write_word     (write_word),
        .frame_pass     (frame_pass),
        .frame_drop     (frame_drop),
        .stray_word     (stray_word),
        .overflow       (overflow),
        .read_available (fifo_available),
        .read_entry     (fifo_entry),
        .read_enable    (fifo_read),
        .read_boundary  (fifo_boundary)
    );

    assign link_events = {lock_loss, overflow, header_fail, crc_fail};

    event_sync #(
        .WIDTH (4)
    ) u_link_events (
        .source_clk   (clk_link),
        .source_rst_n (link_rst_n),
        .source_event (link_events),
        .target_clk   (clk_core),
        .target_rst_n (core_rst_n),
        .target_event (core_events)
    );

    bit_sync u_lock_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (locked),
        .q     (lock_sync)
    );

    bit_sync u_mbist_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (test_mbist_en),
        .q     (bist_request)
    );

    // Core domain
    deaggregator u_deaggregator (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .fifo_available   (fifo_available),
        .fifo_entry       (fifo_entry),
        .fifo_read        (fifo_read),
        .fifo_boundary    (fifo_boundary),
        .channel_map      (channel_map),
        .line_depth       (line_depth),
        .bist_active      (bist_active),
        .bist_hold        (mbist_en),
        .idle             (deaggregator_idle),
        .send_valid       (send_valid),
        .send_first       (send_first),
        .send_data        (send_data),
        .release_word     (release_word),
        .release_head     (release_head),
        .count_frame      (count_frame),
        .count_queue_drop (count_queue_drop),
        .count_bist_drop  (count_bist_drop),
        .count_continuity (count_continuity)
    );

    mbist_ctrl u_mbist (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .bist_request      (bist_request),
        .deaggregator_idle (deaggregator_idle),
        .fail_bits         (mbist_fail),
        .bist_active       (bist_active),
        .bist_running      (bist_running),
        .mbist_en          (mbist_en),
        .mbist_men         (mbist_men),
        .mbist_wen         (mbist_wen),
        .mbist_ren         (mbist_ren),
        .mbist_addr        (mbist_addr),
        .mbist_data        (mbist_data),
        .mbist_compare     (mbist_compare),
        .mbist_expect      (mbist_expect),
        .mbist_clear       (mbist_clear),
        .bist_done         (test_mbist_done),
        .bist_fail         (test_mbist_fail)
    );

    // Register port and file
    reg_port u_reg_port (
        .clk_reg           (clk_reg),
        .reg_rst_n         (reg_rst_n),
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_n),
        .rst_core_n        (rst_core_n),
        .test_mode         (test_mode),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    reg_file u_reg_file (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_write_data   (access_write_data),
        .access_read_data    (access_read_data),
        .status_lock         (lock_sync),
        .status_bist_running (bist_running),
        .status_bist_done    (test_mbist_done),
        .status_bist_fail    (test_mbist_fail),
        .bist_fail_bits      (mbist_fail),
        .event_crc_fail      (core_events[0]),
        .event_header_fail   (core_events[1]),
        .event_fifo_overflow (core_events[2]),
        .event_lock_loss     (core_events[3]),
        .event_queue_drop    (count_queue_drop),
        .event_bist_drop     (count_bist_drop),
        .event_continuity    (count_continuity),
        .event_suppressed    (suppressed),
        .event_frame         (count_frame),
        .line_depth          (line_depth),
        .channel_map         (channel_map)
    );

    // Slices, slice s on field s of the beamformer buses
    for (genvar s = 0; s < 4; s++) begin : g_slice
        dcmp_slice u_slice (
            .clk_core        (clk_core),
            .rst_core_n      (core_rst_n),
            .in_valid        (send_valid[s]),
            .in_ready        (),
            .in_first        (send_first),
            .in_data         (send_data),
            .in_release_word (release_word[s]),
            .in_release_head (release_head[s]),
            .ctl_line_depth  (line_depth),
            .ctl_suppressed  (suppressed[s]),
            .mbist_en        (mbist_en),
            .mbist_men       (mbist_men),
            .mbist_wen       (mbist_wen),
            .mbist_ren       (mbist_ren),
            .mbist_addr      (mbist_addr),
            .mbist_data      (mbist_data),
            .mbist_compare   (mbist_compare),
            .mbist_expect    (mbist_expect),
            .mbist_clear     (mbist_clear),
            .mbist_fail      (mbist_fail[4*s +: 4]),
            .test_mode       (test_mode),
            .test_scan_en    (test_scan_en),
            .test_scan_in    (test_scan_in[4+3*s +: 3]),
            .test_scan_out   (test_scan_out[4+3*s +: 3]),
            .out_valid       (bf_valid[s]),
            .out_ready       (bf_ready[s]),
            .out_sample0     (bf_sample0[16*s +: 16]),
            .out_sample1     (bf_sample1[16*s +: 16]),
            .out_channel     (bf_channel[3*s +: 3]),
            .out_depth       (bf_depth[10*s +: 10])
        );
    end

    // The top's own chains are stitched by the flow
    assign test_scan_out[3:0] = 4'd0;

endmodule
