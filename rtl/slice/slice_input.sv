// Slice input queue
module slice_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         flush,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_first,
    input  logic [127:0] in_data,
    output logic         in_release_word,
    output logic         in_release_head,

    output logic         beat_valid,
    output logic [127:0] beat_data,
    input  logic         beat_take,

    output logic         head_valid,
    output logic [2:0]   head_channel,
    output logic         head_key,
    output logic         head_break,
    output logic [9:0]   head_depth,
    output logic [6:0]   head_count,
    output logic [3:0]   head_k,
    output logic [4:0]   head_words,
    input  logic         head_take
);

    // Count the head register as one entry of each queue
    localparam int WORD_ENTRIES = 95;
    localparam int HEAD_ENTRIES = 15;
    localparam int HEAD_BITS = 31;
    localparam int WORD_COUNT_BITS = $clog2(WORD_ENTRIES + 1);
    localparam int HEAD_INDEX_BITS = $clog2(HEAD_ENTRIES);
    localparam int HEAD_COUNT_BITS = $clog2(HEAD_ENTRIES + 1);

    logic accept;
    logic word_in;
    logic head_in;
    logic ready;
    logic word_full;

    logic stage_valid;
    logic stage_first;
    logic [127:0] stage_data;
    logic [127:0] stage_hold;
    logic stage_word;
    logic stage_head;

    logic [127:0] word_store [WORD_ENTRIES];
    logic [WORD_ENTRIES-1:0] write_select;
    logic [WORD_ENTRIES-1:0] read_select;
    logic [127:0] stored_word;
    logic [WORD_COUNT_BITS-1:0] word_count;
    logic word_head_free;
    logic word_pop;
    logic word_from_stage;
    logic word_bypass;
    logic word_store_stage;
    logic [127:0] next_beat;

    logic [HEAD_BITS-1:0] head_store [HEAD_ENTRIES];
    logic [HEAD_BITS-1:0] head_fields;
    logic [HEAD_INDEX_BITS-1:0] head_write;
    logic [HEAD_INDEX_BITS-1:0] head_read;
    logic [HEAD_COUNT_BITS-1:0] head_count_stored;
    logic head_head_free;
    logic head_pop;
    logic head_from_stage;
    logic head_bypass;
    logic head_store_stage;
    logic [HEAD_BITS-1:0] next_head;

    // Accept beats
    // The deaggregator sends only against credits. A full word queue, head
    // register included, guards against a sender that ignores them, because
    // no legal beat can follow. A full header queue does not, because payload
    // beats may still follow it. BIST lowers in_ready through the registered
    // flush, so that mbist_en has no path to a port.
    assign stage_word = stage_valid && !stage_first;
    assign stage_head = stage_valid && stage_first;
    assign word_full = beat_valid && (WORD_COUNT_BITS+1)'(word_count) + (WORD_COUNT_BITS+1)'(stage_word) >= (WORD_COUNT_BITS+1)'(WORD_ENTRIES);
    assign in_ready = ready && !flush && !word_full;
    assign accept = in_valid && in_ready;
    assign word_in = accept && !in_first;
    assign head_in = accept && in_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= 1'b1;
        end
    end

    // Route beats to the heads and the input stage
    // An idle queue passes a beat straight from the port to its head
    // register. Any other beat waits one cycle in the input stage, so that
    // the wide storage enables come from registers and not from the port.
    assign word_head_free = !beat_valid || beat_take;
    assign word_pop = word_head_free && word_count != '0;
    assign word_from_stage = word_head_free && word_count == '0 && stage_word;
    assign word_bypass = word_head_free && word_count == '0 && !stage_word && word_in;
    assign word_store_stage = stage_word && !word_from_stage;

    assign head_head_free = !head_valid || head_take;
    assign head_pop = head_head_free && head_count_stored != '0;
    assign head_from_stage = head_head_free && head_count_stored == '0 && stage_head;
    assign head_bypass = head_head_free && head_count_stored == '0 && !stage_head && head_in;
    assign head_store_stage = stage_head && !head_from_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_first <= 1'b0;
        end else begin
            stage_valid <= accept && !word_bypass && !head_bypass;
            stage_first <= in_first;
        end
    end

    always_ff @(posedge clk) begin
        stage_data <= in_data;
    end

    // Hold the staged word through the entries' open phase
    // This latch and an entry form a flop that takes stage_data at the
    // rising edge that ends its write cycle, as a gated register would.
    hold_latch #(
        .WIDTH (128)
    ) u_hold (
        .clk (clk),
        .d   (stage_data),
        .q   (stage_hold)
    );

    // Keep the word queue
    // Both pointers are one-hot and rotate by one entry. Each bit then drives
    // one entry's gate enable or read select, and no bit fans out to all 95.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            write_select <= WORD_ENTRIES'(1);
            read_select <= WORD_ENTRIES'(1);
            word_count <= '0;
        end else if (flush) begin
            beat_valid <= 1'b0;
            write_select <= WORD_ENTRIES'(1);
            read_select <= WORD_ENTRIES'(1);
            word_count <= '0;
        end else begin
            if (word_head_free) begin
                beat_valid <= word_pop || word_from_stage || word_bypass;
            end
            if (word_store_stage) begin
                write_select <= {write_select[WORD_ENTRIES-2:0], write_select[WORD_ENTRIES-1]};
            end
            if (word_pop) begin
                read_select <= {read_select[WORD_ENTRIES-2:0], read_select[WORD_ENTRIES-1]};
            end
            word_count <= word_count + WORD_COUNT_BITS'(word_store_stage) - WORD_COUNT_BITS'(word_pop);
        end
    end

    // Write a staged word into the next free entry even when it also goes
    // straight to the head register, so that the gate enables come from
    // registers alone and not from the decoder's take. The entry is free
    // then, and the write pointer does not move.
    for (genvar i = 0; i < WORD_ENTRIES; i++) begin : g_word
        latch_register #(
            .WIDTH (128)
        ) u_entry (
            .clk    (clk),
            .enable (stage_word && write_select[i]),
            .d      (stage_hold),
            .q      (word_store[i])
        );
    end

    // Read the oldest entry
    always_comb begin
        stored_word = '0;
        for (int i = 0; i < WORD_ENTRIES; i++) begin
            stored_word = stored_word | ({128{read_select[i]}} & word_store[i]);
        end
    end

    // Load the head word
    // A beat offered but not accepted only loads a head register that is
    // not valid, which keeps the handshake terms off its enable.
    always_comb begin
        if (word_pop) begin
            next_beat = stored_word;
        end else if (stage_word) begin
            next_beat = stage_data;
        end else begin
            next_beat = in_data;
        end
    end

    gated_register #(
        .WIDTH (128)
    ) u_beat (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (word_head_free && (word_count != '0 || stage_word || (in_valid && !in_first))),
        .d         (next_beat),
        .q         (beat_data)
    );

    // Keep the header queue
    function automatic logic [HEAD_INDEX_BITS-1:0] head_next(input logic [HEAD_INDEX_BITS-1:0] index);
        head_next = index == HEAD_INDEX_BITS'(HEAD_ENTRIES - 1) ? '0 : index + HEAD_INDEX_BITS'(1);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_write <= '0;
            head_read <= '0;
            head_count_stored <= '0;
        end else if (flush) begin
            head_valid <= 1'b0;
            head_write <= '0;
            head_read <= '0;
            head_count_stored <= '0;
        end else begin
            if (head_head_free) begin
                head_valid <= head_pop || head_from_stage || head_bypass;
            end
            if (head_store_stage) begin
                head_write <= head_next(head_write);
            end
            if (head_pop) begin
                head_read <= head_next(head_read);
            end
            head_count_stored <= head_count_stored + HEAD_COUNT_BITS'(head_store_stage) - HEAD_COUNT_BITS'(head_pop);
        end
    end

    // Write a staged header the same way
    for (genvar i = 0; i < HEAD_ENTRIES; i++) begin : g_head
        gated_register #(
            .WIDTH (HEAD_BITS)
        ) u_entry (
            .clk       (clk),
            .test_mode (test_mode),
            .enable    (stage_head && head_write == HEAD_INDEX_BITS'(i)),
            .d         (stage_data[HEAD_BITS-1:0]),
            .q         (head_store[i])
        );
    end

    // Load the head header
    always_comb begin
        if (head_pop) begin
            next_head = head_store[head_read];
        end else if (stage_head) begin
            next_head = stage_data[HEAD_BITS-1:0];
        end else begin
            next_head = in_data[HEAD_BITS-1:0];
        end
    end

    gated_register #(
        .WIDTH (HEAD_BITS)
    ) u_head (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (head_head_free && (head_count_stored != '0 || stage_head || (in_valid && in_first))),
        .d         (next_head),
        .q         (head_fields)
    );

    assign head_channel = head_fields[2:0];
    assign head_key = head_fields[3];
    assign head_break = head_fields[4];
    assign head_depth = head_fields[14:5];
    assign head_count = head_fields[21:15];
    assign head_k = head_fields[25:22];
    assign head_words = head_fields[30:26];

    // Return credits
    // Each freed entry gives one pulse in the next cycle. Entries dropped by
    // a flush give none, because the deaggregator restarts its counters
    // while BIST holds the slice.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_release_word <= 1'b0;
            in_release_head <= 1'b0;
        end else begin
            in_release_word <= beat_take && beat_valid && !flush;
            in_release_head <= head_take && head_valid && !flush;
        end
    end

endmodule
