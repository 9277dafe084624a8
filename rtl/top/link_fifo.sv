// Link FIFO with frame commit
module link_fifo (
    input  logic         clk_link,
    input  logic         link_rst_n,
    input  logic         clk_core,
    input  logic         core_rst_n,
    input  logic         test_mode,
    input  logic         locked,
    input  logic         write_header,
    input  logic         write_payload,
    input  logic         payload_odd,
    input  logic         payload_last,
    input  logic [63:0]  write_word,
    input  logic         frame_pass,
    input  logic         frame_drop,
    input  logic         stray_word,
    output logic         overflow,
    output logic         read_available,
    output logic [129:0] read_entry,
    input  logic         read_enable,
    input  logic         read_boundary
);

    localparam int ENTRIES = 32;

    // Link side
    logic       link_settled;
    logic       link_clear;
    logic       link_release;
    logic       link_running;
    logic       core_settled_sync;
    logic       core_request_sync;
    logic       core_ack_sync;
    logic       core_running_sync;

    logic [5:0] write_pointer;
    logic [5:0] commit_pointer;
    logic [5:0] read_pointer_link;
    logic [5:0] read_gray_sync;
    logic [5:0] read_binary_sync;
    logic [5:0] used_entries;
    logic [4:0] entries_needed;
    logic       frame_fits;
    logic       frame_accepted;
    logic       frame_overflow;
    logic       resync_pending;

    logic [4:0]  frame_channel;
    logic        channel_clock;
    logic [31:0] channel_lost;

    logic [63:0]  pair_low;
    logic         pair_clock;
    logic         entry_write;
    logic [129:0] write_data;
    logic [130*ENTRIES-1:0] entry_data;

    logic [5:0] publish_hold;
    logic       publish_request;
    logic       publish_ack_sync;

    // Core side
    logic       core_settled;
    logic       core_request;
    logic       core_ack;
    logic       core_running;
    logic       core_clearing;
    logic       link_settled_sync;
    logic       link_clear_sync;
    logic       publish_request_sync;
    logic       publish_seen;
    logic [2:0] publish_pending;
    logic [5:0] publish_capture;
    logic       capture_clock;
    logic [5:0] publish_pointer;
    logic [5:0] read_pointer;
    logic [5:0] read_pointer_next;
    logic [5:0] read_gray;
    logic [ENTRIES-1:0] read_select;
    logic       entry_ready;

    // Synchronize the core's flush handshake
    // Every flop that crosses clears to zero, so that no inverter stands
    // between domains. The settled levels are therefore the inverse of the
    // flush requests, and their synchronizers stay out of the receiving
    // domain's reset, because a reset value of zero would read as a request.
    bit_sync u_core_settled_sync (
        .clk   (clk_link),
        .rst_n (1'b1),
        .d     (core_settled),
        .q     (core_settled_sync)
    );

    assign core_request_sync = !core_settled_sync;

    bit_sync u_core_ack_sync (
        .clk   (clk_link),
        .rst_n (link_rst_n),
        .d     (core_ack),
        .q     (core_ack_sync)
    );

    bit_sync u_core_running_sync (
        .clk   (clk_link),
        .rst_n (link_rst_n),
        .d     (core_running),
        .q     (core_running_sync)
    );

    // Link flush states, run, clear and release
    // Release ends on core_running rather than on the fall of core_ack,
    // because a core reset clears core_ack too and its synchronizer may show
    // that a cycle before the request. A request seen in release with core_ack
    // low comes from such a reset, and the link side returns to its clear.
    always_ff @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_settled <= 1'b0;
            link_release <= 1'b0;
        end else if (link_clear) begin
            if (core_ack_sync) begin
                link_settled <= 1'b1;
                link_release <= 1'b1;
            end
        end else if (link_release) begin
            if (core_running_sync) begin
                link_release <= 1'b0;
            end else if (core_request_sync && !core_ack_sync) begin
                link_settled <= 1'b0;
                link_release <= 1'b0;
            end
        end else if (core_request_sync) begin
            link_settled <= 1'b0;
        end
    end

    assign link_clear = !link_settled;
    assign link_running = link_settled && !link_release;

    // Synchronize the core's read pointer
    for (genvar b = 0; b < 6; b++) begin : g_read_gray_sync
        bit_sync u_sync (
            .clk   (clk_link),
            .rst_n (link_rst_n),
            .d     (read_gray[b]),
            .q     (read_gray_sync[b])
        );
    end

    for (genvar b = 0; b < 6; b++) begin : g_read_binary
        assign read_binary_sync[b] = ^read_gray_sync[5:b];
    end

    always_ff @(posedge clk_link) begin
        read_pointer_link <= read_binary_sync;
    end

    // Decide at the header whether the whole frame fits
    assign used_entries = commit_pointer - read_pointer_link;
    assign entries_needed = 5'd1 + {1'b0, write_word[12:9]} + {4'd0, write_word[8]};
    assign frame_fits = {1'b0, used_entries} + {2'b00, entries_needed} <= 7'd32;

    // Pair payload words into entries
    assign entry_write = link_running
                      && ((write_header && frame_fits)
                       || (write_payload && frame_accepted && (payload_odd || payload_last)));

    assign write_data[129] = write_header && resync_pending;
    assign write_data[128] = write_header;
    assign write_data[127:65] = payload_odd ? write_word[63:1] : 63'd0;
    assign write_data[64] = payload_odd ? write_word[0] : write_header && channel_lost[write_word[47:43]];
    assign write_data[63:0] = payload_odd ? pair_low : write_word;

    clock_gate u_pair_gate (
        .clk       (clk_link),
        .enable    (write_payload && !payload_odd),
        .test_mode (test_mode),
        .gated_clk (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
        pair_low <= write_word;
    end

    // Storage, one clock gate per entry
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic         entry_enable;
        logic         entry_clock;
        logic [129:0] entry;

        assign entry_enable = entry_write && write_pointer[4:0] == e;

        clock_gate u_gate (
            .clk       (clk_link),
            .enable    (entry_enable),
            .test_mode (test_mode),
            .gated_clk (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= write_data;
        end

        assign entry_data[130*e +: 130] = entry;
    end

    // Write, commit and rewind
    // These pointers and read_pointer_link have no reset and clear on the
    // clock once link_running is low. Bits that a reset clears one by one
    // could select, through the entry decode or frame_fits, an entry that the
    // core is still reading while that entry's clock gate is open.
    always_ff @(posedge clk_link) begin
        if (!link_running) begin
            write_pointer <= '0;
            commit_pointer <= '0;
        end else if (write_header) begin
            if (frame_fits) begin
                write_pointer <= write_pointer + 6'd1;
            end
        end else if (frame_pass) begin
            if (frame_accepted) begin
                commit_pointer <= write_pointer;
            end
        end else if (frame_drop) begin
            write_pointer <= commit_pointer;
        end else if (entry_write) begin
            write_pointer <= write_pointer + 6'd1;
        end
    end

    always_ff @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            frame_accepted <= 1'b0;
            frame_overflow <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow <= 1'b0;
            if (!link_running) begin
                frame_accepted <= 1'b0;
                frame_overflow <= 1'b0;
            end else if (write_header) begin
                frame_accepted <= frame_fits;
                frame_overflow <= !frame_fits;
            end else if (frame_pass) begin
                frame_accepted <= 1'b0;
                frame_overflow <= 1'b0;
                overflow <= frame_overflow;
            end else if (frame_drop) begin
                frame_accepted <= 1'b0;
                frame_overflow <= 1'b0;
            end
        end
    end

    // Mark the first frame after a reset, a loss of lock or a stray word
    // A stray word that the framer skips while hunting may be the header of a
    // lost frame, so it breaks every channel as a header failure in step does.
    always_ff @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            resync_pending <= 1'b1;
        end else if (!locked || stray_word) begin
            resync_pending <= 1'b1;
        end else if (link_running && frame_pass && frame_accepted) begin
            resync_pending <= 1'b0;
        end
    end

    // Hold the channel of the frame in flight
    clock_gate u_channel_gate (
        .clk       (clk_link),
        .enable    (write_header),
        .test_mode (test_mode),
        .gated_clk (channel_clock)
    );

    always_ff @(posedge channel_clock) begin
        frame_channel <= write_word[47:43];
    end

    // Mark each channel that lost a frame until one of its frames commits
    // A frame that does not fit is lost whether or not its CRC-32 passes.
    always_ff @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            channel_lost <= '0;
        end else if (frame_drop || (frame_pass && frame_overflow)) begin
            channel_lost[frame_channel] <= 1'b1;
        end else if (link_running && frame_pass && frame_accepted) begin
            channel_lost[frame_channel] <= 1'b0;
        end
    end

    // Offer the committed pointer to the core
    bit_sync u_publish_ack_sync (
        .clk   (clk_link),
        .rst_n (link_rst_n),
        .d     (publish_seen),
        .q     (publish_ack_sync)
    );

    always_ff @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            publish_hold <= '0;
            publish_request <= 1'b0;
        end else if (!link_running) begin
            publish_hold <= '0;
        end else if (publish_request == publish_ack_sync && publish_hold != commit_pointer) begin
            publish_hold <= commit_pointer;
            publish_request <= !publish_request;
        end
    end

    // Core flush states, request and acknowledge
    bit_sync u_link_settled_sync (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (link_settled),
        .q     (link_settled_sync)
    );

    assign link_clear_sync = !link_settled_sync;

    assign core_request = !core_settled;
    assign entry_ready = publish_pointer != read_pointer;
    assign core_clearing = core_request || core_ack;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_settled <= 1'b0;
            core_ack <= 1'b0;
            core_running <= 1'b0;
        end else if (core_request) begin
            if (link_clear_sync) begin
                core_settled <= 1'b1;
                core_ack <= 1'b1;
            end
        end else if (core_ack) begin
            if (!link_clear_sync) begin
                core_ack <= 1'b0;
                core_running <= 1'b1;
            end
        end else if (link_clear_sync && read_boundary) begin
            core_ack <= 1'b1;
            core_running <= 1'b0;
        end
    end

    // Take a new committed pointer three cycles after its capture
    // A link reset clears publish_hold at once, so a capture just after it may
    // hold a cleared pointer. link_settled shows the reset within two cycles
    // of that capture, a late synchronizer included, so the pointer is taken
    // only if the link has stayed settled and the core has not cleared since.
    // The toggle's synchronizer and publish_seen stay out of the core reset,
    // so that a core reset never acknowledges a pointer still on offer.
    bit_sync u_publish_request_sync (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (publish_request),
        .q     (publish_request_sync)
    );

    clock_gate u_capture_gate (
        .clk       (clk_core),
        .enable    (publish_request_sync != publish_seen),
        .test_mode (test_mode),
        .gated_clk (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        publish_capture <= publish_hold;
    end

    always_ff @(posedge clk_core) begin
        publish_seen <= publish_request_sync;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            publish_pending <= '0;
        end else if (core_clearing || link_clear_sync) begin
            publish_pending <= '0;
        end else begin
            publish_pending <= {publish_pending[1:0], publish_request_sync != publish_seen};
        end
    end

    // Read pointer, cleared with the core side
    // A one-hot copy of the pointer drives the 130-bit entry select, so the
    // wide multiplexer hangs on register outputs and not on a decoder.
    assign read_pointer_next = read_pointer + 6'd1;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            publish_pointer <= '0;
            read_pointer <= '0;
            read_select <= ENTRIES'(1);
        end else if (core_clearing || (link_clear_sync && read_boundary)) begin
            publish_pointer <= '0;
            read_pointer <= '0;
            read_select <= ENTRIES'(1);
        end else begin
            if (publish_pending[2] && !link_clear_sync) begin
                publish_pointer <= publish_capture;
            end
            if (read_enable) begin
                read_pointer <= read_pointer_next;
                read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
            end
        end
    end

    // Gray copy for the link side, held through a core reset
    // The link side reads it until it sees the clear request, so it is cleared
    // only from the cycle in which the core acknowledges, when the link side
    // is surely in its clear.
    always_ff @(posedge clk_core) begin
        if (core_ack || (core_request && link_clear_sync) || (link_clear_sync && read_boundary)) begin
            read_gray <= '0;
        end else if (!core_request && read_enable) begin
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    always_comb begin
        read_entry = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            read_entry = read_entry | (entry_data[130*e +: 130] & {130{read_select[e]}});
        end
    end

    assign read_available = entry_ready && !(link_clear_sync && read_boundary);

endmodule
