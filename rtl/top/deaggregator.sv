// Deaggregator
module deaggregator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         fifo_available,
    input  logic [129:0] fifo_entry,
    output logic         fifo_read,
    output logic         fifo_boundary,
    input  logic [159:0] channel_map,
    input  logic [10:0]  line_depth,
    input  logic         bist_active,
    input  logic         bist_hold,
    output logic         idle,
    output logic [3:0]   send_valid,
    output logic         send_first,
    output logic [127:0] send_data,
    input  logic [3:0]   release_word,
    input  logic [3:0]   release_head,
    output logic         count_frame,
    output logic         count_queue_drop,
    output logic         count_bist_drop,
    output logic         count_continuity
);

    localparam int WORD_CREDITS = 96;
    localparam int HEAD_CREDITS = 16;
    localparam int WORD_CREDIT_BITS = $clog2(WORD_CREDITS + 1);
    localparam int HEAD_CREDIT_BITS = $clog2(HEAD_CREDITS + 1);

    // Read stage
    logic         entry_valid;
    logic [129:0] entry;
    logic         entry_clock;
    logic         entry_header;
    logic [3:0]   read_left;

    logic [4:0]   channel;
    logic [9:0]   first_depth;
    logic [6:0]   sample_count;
    logic [4:0]   payload_words;
    logic [3:0]   words_needed;
    logic [10:0]  end_depth;
    logic [4:0]   map_entry;
    logic         known;
    logic         broken;
    logic [3:0]   slice_room;

    // Lookup stage
    logic         lookup_valid;
    logic         lookup_header;
    logic         lookup_resync;
    logic [127:0] lookup_data;
    logic         lookup_clock;
    logic [1:0]   lookup_slice;
    logic [2:0]   lookup_local;
    logic         lookup_known;
    logic         lookup_lost;
    logic         lookup_broken;
    logic [7:0]   lookup_firing;
    logic [10:0]  lookup_last_end;
    logic         lookup_room;
    logic [3:0]   lookup_words;
    logic [10:0]  lookup_end;

    // Decision
    logic         same_firing;
    logic         next_firing;
    logic         follows;
    logic         frame_break;
    logic         send_frame;
    logic         send_beat;
    logic [1:0]   beat_slice;
    logic [127:0] header_beat;
    logic         data_clock;

    logic         frame_sending;
    logic [1:0]   frame_slice;
    logic [3:0]   frame_left;

    logic [31:0]       channel_known;
    logic [31:0]       channel_broken;
    logic [31:0][7:0]  channel_firing;
    logic [31:0][10:0] channel_end;
    logic [3:0][WORD_CREDIT_BITS-1:0] word_credit;
    logic [3:0][HEAD_CREDIT_BITS-1:0] head_credit;

    // Read every entry as soon as it is committed
    assign fifo_read = fifo_available;

    clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (fifo_read),
        .test_mode (test_mode),
        .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        entry <= fifo_entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= fifo_read;
        end
    end

    // Count the frame's entries still to be read
    assign entry_header = entry_valid && entry[128];
    assign fifo_boundary = !entry_header && read_left == 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_left <= '0;
        end else if (entry_header) begin
            read_left <= words_needed - {3'd0, fifo_read};
        end else if (fifo_read && read_left != 4'd0) begin
            read_left <= read_left - 4'd1;
        end
    end

    // Header fields
    assign channel = entry[47:43];
    assign first_depth = entry[33:24];
    assign sample_count = entry[23:17];
    assign payload_words = entry[12:8];
    assign words_needed = payload_words[4:1] + {3'd0, payload_words[0]};
    assign end_depth = {1'b0, first_depth} + {4'd0, sample_count};

    // Look up the slice and the channel's last frame
    // A frame's lookup sees every update of the frame before it, because a
    // frame takes at least two entries and the update is one stage later.
    assign map_entry = channel_map[5*channel +: 5];
    assign known = channel_known[channel];
    assign broken = channel_broken[channel];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            slice_room[s] = WORD_CREDIT_BITS'(words_needed) <= word_credit[s] && head_credit[s] != '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_header <= 1'b0;
        end else begin
            lookup_valid <= entry_valid;
            lookup_header <= entry_header;
        end
    end

    clock_gate u_lookup_gate (
        .clk       (clk),
        .enable    (entry_valid),
        .test_mode (test_mode),
        .gated_clk (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
        lookup_data <= entry[127:0];
        lookup_resync <= entry[129];
        lookup_slice <= map_entry[4:3];
        lookup_local <= map_entry[2:0];
        lookup_known <= known && !entry[129];
        lookup_lost <= entry[64];
        lookup_broken <= broken;
        lookup_firing <= channel_firing[channel];
        lookup_last_end <= channel_end[channel];
        lookup_room <= slice_room[map_entry[4:3]];
        lookup_words <= words_needed;
        lookup_end <= end_depth;
    end

    // Check continuity
    assign same_firing = lookup_data[41:34] == lookup_firing && {1'b0, lookup_data[33:24]} == lookup_last_end;
    assign next_firing = lookup_data[41:34] == lookup_firing + 8'd1 && lookup_data[33:24] == 10'd0 && lookup_last_end == line_depth;
    assign follows = lookup_known && lookup_end <= line_depth && (same_firing || next_firing);
    assign frame_break = !follows || lookup_lost || lookup_broken;

    // Decide, one beat a cycle
    assign send_frame = lookup_header && !bist_active && lookup_room;
    assign send_beat = send_frame || (lookup_valid && !lookup_header && frame_sending);
    assign beat_slice = lookup_header ? lookup_slice : frame_slice;

    assign header_beat = {
        92'd0,
        lookup_data[47:43],
        lookup_data[12:8],
        lookup_data[16:13],
        lookup_data[23:17],
        lookup_data[33:24],
        frame_break,
        lookup_data[42],
        lookup_local
    };

    // Follow the frame being sent
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_sending <= 1'b0;
            frame_slice <= '0;
            frame_left <= '0;
        end else if (lookup_header) begin
            frame_sending <= send_frame;
            frame_slice <= lookup_slice;
            frame_left <= lookup_words;
        end else if (lookup_valid) begin
            frame_left <= frame_left - 4'd1;
            if (frame_left == 4'd1) begin
                frame_sending <= 1'b0;
            end
        end
    end

    // Update the channel's last frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_known <= '0;
        end else if (lookup_header) begin
            if (lookup_resync) begin
                channel_known <= '0;
            end
            if (send_frame) begin
                channel_known[lookup_data[47:43]] <= 1'b1;
            end
        end
    end

    // Mark each channel whose last frame was dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_broken <= '0;
        end else if (lookup_header) begin
            channel_broken[lookup_data[47:43]] <= !send_frame;
        end
    end

    for (genvar c = 0; c < 32; c++) begin : g_channel
        logic        state_enable;
        logic        state_clock;
        logic [7:0]  stored_firing;
        logic [10:0] stored_end;

        assign state_enable = send_frame && lookup_data[47:43] == c;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (state_enable),
            .test_mode (test_mode),
            .gated_clk (state_clock)
        );

        always_ff @(posedge state_clock) begin
            stored_firing <= lookup_data[41:34];
            stored_end <= lookup_end;
        end

        assign channel_firing[c] = stored_firing;
        assign channel_end[c] = stored_end;
    end

    // Credits, held at their reset values through memory BIST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                word_credit[s] <= WORD_CREDIT_BITS'(WORD_CREDITS);
                head_credit[s] <= HEAD_CREDIT_BITS'(HEAD_CREDITS);
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (bist_hold) begin
                    word_credit[s] <= WORD_CREDIT_BITS'(WORD_CREDITS);
                    head_credit[s] <= HEAD_CREDIT_BITS'(HEAD_CREDITS);
                end else if (send_frame && lookup_slice == 2'(s)) begin
                    word_credit[s] <= word_credit[s] - WORD_CREDIT_BITS'(lookup_words) + WORD_CREDIT_BITS'(release_word[s]);
                    head_credit[s] <= head_credit[s] - HEAD_CREDIT_BITS'(1) + HEAD_CREDIT_BITS'(release_head[s]);
                end else begin
                    word_credit[s] <= word_credit[s] + WORD_CREDIT_BITS'(release_word[s]);
                    head_credit[s] <= head_credit[s] + HEAD_CREDIT_BITS'(release_head[s]);
                end
            end
        end
    end

    // Beat to the slices
    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (send_beat),
        .test_mode (test_mode),
        .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
        send_data <= lookup_header ? header_beat : lookup_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_valid <= '0;
            send_first <= 1'b0;
        end else begin
            send_first <= lookup_header;
            for (int s = 0; s < 4; s++) begin
                send_valid[s] <= send_beat && beat_slice == 2'(s);
            end
        end
    end

    // Counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_frame <= 1'b0;
            count_queue_drop <= 1'b0;
            count_bist_drop <= 1'b0;
            count_continuity <= 1'b0;
        end else begin
            count_frame <= send_frame;
            count_queue_drop <= lookup_header && !bist_active && !lookup_room;
            count_bist_drop <= lookup_header && bist_active;
            count_continuity <= lookup_header && lookup_known && !follows;
        end
    end

    assign idle = !frame_sending && send_valid == 4'd0;

endmodule
