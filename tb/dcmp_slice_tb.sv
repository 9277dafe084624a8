// Slice testbench
`timescale 1ns/1ps

module dcmp_slice_tb;

    // Case sizes and limits
    localparam int INPUT_RECORDS = 1 << 17;
    localparam int EVENT_RECORDS = 1 << 12;
    localparam int EXPECT_RECORDS = 1 << 17;
    localparam int WORD_CREDITS = 96;
    localparam int HEADER_CREDITS = 16;
    localparam int QUEUE_WORDS = 96;
    localparam int SETTLE_CYCLES = 4;
    localparam int QUIET_CYCLES = 256;
    localparam int ERROR_LIMIT = 10;
    localparam int PROGRESS_CYCLES = 1024;
    localparam int RESET_EDGES = 3;

    // Event codes
    localparam logic [7:0] EVENT_CORE_RESET = 8'h02;
    localparam logic [7:0] EVENT_READY_LOW = 8'h04;
    localparam logic [7:0] EVENT_READY_HIGH = 8'h05;
    localparam logic [7:0] EVENT_BIST_ENTER = 8'h08;
    localparam logic [7:0] EVENT_BIST_LEAVE = 8'h09;
    localparam logic [7:0] EVENT_BIST_CHECK = 8'h0A;
    localparam logic [7:0] EVENT_END = 8'h0B;
    localparam logic [7:0] EVENT_LINE_DEPTH = 8'h0C;
    localparam logic [7:0] EVENT_SUPPRESSED = 8'h0D;
    localparam logic [7:0] EVENT_BIST_ACCESS = 8'h0E;

    // Clock and run options
    real period_ns = 8.51;
    string test_name = "";
    logic clk_core = 1'b0;

    // Design ports
    logic rst_core_n = 1'b0;
    logic in_valid = 1'b0;
    logic in_ready;
    logic in_first = 1'b0;
    logic [127:0] in_data = '0;
    logic in_release_word;
    logic in_release_head;
    logic [10:0] ctl_line_depth = 11'd1024;
    logic ctl_suppressed;
    logic mbist_en = 1'b0;
    logic mbist_men = 1'b0;
    logic mbist_wen = 1'b0;
    logic mbist_ren = 1'b0;
    logic [8:0] mbist_addr = '0;
    logic mbist_data = 1'b0;
    logic mbist_compare = 1'b0;
    logic mbist_expect = 1'b0;
    logic mbist_clear = 1'b0;
    logic [3:0] mbist_fail;
    logic test_mode = 1'b0;
    logic test_scan_en = 1'b0;
    logic [2:0] test_scan_in = '0;
    logic [2:0] test_scan_out;
    logic out_valid;
    logic out_ready = 1'b1;
    logic [15:0] out_sample0;
    logic [15:0] out_sample1;
    logic [2:0] out_channel;
    logic [9:0] out_depth;

    dcmp_slice dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_first        (in_first),
        .in_data         (in_data),
        .in_release_word (in_release_word),
        .in_release_head (in_release_head),
        .ctl_line_depth  (ctl_line_depth),
        .ctl_suppressed  (ctl_suppressed),
        .mbist_en        (mbist_en),
        .mbist_men       (mbist_men),
        .mbist_wen       (mbist_wen),
        .mbist_ren       (mbist_ren),
        .mbist_addr      (mbist_addr),
        .mbist_data      (mbist_data),
        .mbist_compare   (mbist_compare),
        .mbist_expect    (mbist_expect),
        .mbist_clear     (mbist_clear),
        .mbist_fail      (mbist_fail),
        .test_mode       (test_mode),
        .test_scan_en    (test_scan_en),
        .test_scan_in    (test_scan_in),
        .test_scan_out   (test_scan_out),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_sample0     (out_sample0),
        .out_sample1     (out_sample1),
        .out_channel     (out_channel),
        .out_depth       (out_depth)
    );

    // Case files
    logic [143:0] input_records [0:INPUT_RECORDS];
    logic [127:0] event_records [0:EVENT_RECORDS];
    logic [63:0] expected [0:EXPECT_RECORDS];
    logic [31:0] beat_cycles [0:EXPECT_RECORDS];
    int input_count = 0;
    int event_count = 0;
    int expected_count = 0;
    int timed_count = 0;

    // Run state
    int errors = 0;
    bit finishing = 1'b0;
    bit finished = 1'b0;
    int cycle = 0;
    int reset_edges = 0;
    int watchdog_cycles = 0;
    bit running = 1'b0;
    bit end_requested = 1'b0;
    int quiet_cycles = 0;
    int next_event = 1;

    // Input stream state
    int next_input = 1;
    int idle_left = 0;
    bit offering = 1'b0;
    bit segment_open = 1'b0;
    int word_credits = WORD_CREDITS;
    int header_credits = HEADER_CREDITS;
    int headers_sent = 0;
    int segments_abandoned = 0;
    int past_credit_beats = 0;
    int full_cycles = 0;
    int full_spells = 0;
    int refused_cycles = 0;
    bit queue_full = 1'b0;

    // Reset and BIST state
    int reset_left = 0;
    int resets_done = 0;
    int since_reset = 0;
    int since_release = 0;
    bit bist_requested = 1'b0;
    int since_bist = SETTLE_CYCLES;
    int bist_cycles = 0;
    int bist_runs_ended = 0;
    int flushed_reported = 0;

    // Output checking state
    int next_expected = 1;
    int beats_checked = 0;
    int optional_skipped = 0;
    int first_beat_cycle = -1;
    int last_beat_cycle = -1;
    bit stalled = 1'b0;
    logic [44:0] stalled_beat = '0;
    int suppressed_pulses = 0;
    bit suppressed_checked = 1'b0;
    int suppressed_wanted = 0;

    // Latency of the first segment
    int first_header_cycle = -1;
    int first_valid_cycle = -1;

    // Report one failed check and stop after too many
    function automatic void report_error(string text);
        if (finished)
            return;
        errors++;
        $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
        if (errors >= ERROR_LIMIT && !finishing)
            finish_run("too many errors");
    endfunction

    // Describe one expected record
    function automatic string expected_text(logic [63:0] record);
        string kind = "required";
        if (record[63])
            kind = "optional";
        return $sformatf("%s segment %0d ch %0d depth %0d samples %04h %04h", kind, record[62:48], record[44:42],
                         record[41:32], record[15:0], record[31:16]);
    endfunction

    // Move past the rest of an optional segment
    function automatic void skip_segment();
        logic [14:0] segment = expected[next_expected][62:48];
        string how = "missing";
        if (next_expected > 1 && expected[next_expected - 1][62:48] == segment)
            how = "cut short";
        while (next_expected <= expected_count && expected[next_expected][62:48] == segment)
            next_expected++;
        optional_skipped++;
        $display("cycle %0d: optional segment %0d %s", cycle, segment, how);
    endfunction

    // Match one output beat against the expected list
    function automatic void take_beat(logic [2:0] channel, logic [9:0] depth, logic [15:0] sample0, logic [15:0] sample1);
        logic [44:0] seen = {channel, depth, sample1, sample0};
        string seen_text = $sformatf("ch %0d depth %0d samples %04h %04h", channel, depth, sample0, sample1);
        forever begin
            if (next_expected > expected_count) begin
                report_error($sformatf("beat %s follows the end of the expected list", seen_text));
                return;
            end
            if (expected[next_expected][44:0] == seen) begin
                if (timed_count > 0 && cycle != int'(beat_cycles[next_expected]))
                    report_error($sformatf("beat %s (record %0d) left in cycle %0d, the case gives cycle %0d", seen_text,
                                           next_expected, cycle, beat_cycles[next_expected]));
                next_expected++;
                beats_checked++;
                return;
            end
            if (!expected[next_expected][63]) begin
                report_error($sformatf("beat %s does not match the %s (record %0d)", seen_text,
                                       expected_text(expected[next_expected]), next_expected));
                return;
            end
            skip_segment();
        end
    endfunction

    // Find an offered beat among the segments that an ended BIST run flushed; return the record or 0
    // Bits 47:45 of a record name the run that may find its segment in the
    // slice. The flush drops such a beat, so it may not be offered again, and
    // it can only stand among the optional records ahead of the next required one.
    function automatic int flushed_record(logic [44:0] seen);
        for (int index = next_expected; index <= expected_count; index++) begin
            if (expected[index][47:45] != 3'd0 && int'(expected[index][47:45]) <= bist_runs_ended && expected[index][44:0] == seen)
                return index;
            if (!expected[index][63])
                return 0;
        end
        return 0;
    endfunction

    // Check a record count against the bench's room
    function automatic int case_count(string path, int capacity, logic [143:0] first_field);
        int count = int'(first_field);
        if (count > capacity) begin
            report_error($sformatf("%s holds %0d records, more than the bench's %0d", path, count, capacity));
            return 0;
        end
        return count;
    endfunction

    function automatic bit file_exists(string path);
        int handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    // Sum of idle cycles, for the watchdog
    function automatic int idle_total();
        int total = 0;
        for (int index = 1; index <= input_count; index++)
            total += int'(input_records[index][143:136]);
        return total;
    endfunction

    // Final checks and verdict
    function automatic void finish_run(string why);
        real rate;
        int span;
        if (finishing)
            return;
        finishing = 1'b1;
        $display("end of run (%s) at cycle %0d", why, cycle);
        if (errors < ERROR_LIMIT) begin
            for (int index = next_expected; index <= expected_count; index++) begin
                if (!expected[index][63]) begin
                    report_error($sformatf("%s (record %0d) never arrived", expected_text(expected[index]), index));
                    break;
                end
            end
            if (input_count > 0 && next_input <= input_count)
                report_error($sformatf("only %0d of %0d input beats were taken", next_input - 1, input_count));
            if (suppressed_checked && suppressed_pulses != suppressed_wanted)
                report_error($sformatf("ctl_suppressed pulsed %0d times, the case gives %0d", suppressed_pulses, suppressed_wanted));
            if (word_credits != WORD_CREDITS || header_credits != HEADER_CREDITS)
                report_error($sformatf("%0d word and %0d header credits are back at the end, not %0d and %0d", word_credits,
                                       header_credits, WORD_CREDITS, HEADER_CREDITS));
            if (past_credit_beats > 0 && refused_cycles == 0)
                report_error($sformatf("%0d beats were offered past their credits, but none met a queue with all %0d words held",
                                       past_credit_beats, QUEUE_WORDS));
        end

        // Print the figures of this run
        if (test_name == "workload" && first_beat_cycle >= 0) begin
            span = last_beat_cycle - first_beat_cycle + 1;
            rate = $floor(200.0 * beats_checked / span) / 100.0;
            $display("throughput: %0d samples in %0d cycles", 2 * beats_checked, span);
            $display("FIGURE samples_per_cycle %0.2f", rate);
        end
        if (test_name == "latency") begin
            if (first_header_cycle < 0 || first_valid_cycle < 0)
                report_error("no segment reached the output, so the latency was not measured");
            else
                $display("FIGURE slice_latency_cycles %0d", first_valid_cycle - first_header_cycle);
        end

        // Print the summary
        $display("summary: test %s, %0d input beats, %0d segments sent, %0d cut by reset", test_name, next_input - 1,
                 headers_sent, segments_abandoned);
        $display("summary: %0d of %0d listed beats checked, %0d optional segments left out, %0d suppressed pulses",
                 beats_checked, expected_count, optional_skipped, suppressed_pulses);
        $display("summary: %0d cycles in %0d spells with all %0d words held, %0d beats offered past their credits",
                 full_cycles, full_spells, QUEUE_WORDS, past_credit_beats);
        $display("summary: %0d cycles with a beat refused by in_ready", refused_cycles);
        $display("summary: %0d events, %0d core resets, %0d errors", next_event - 1, resets_done, errors);
        finished = 1'b1;
        if (errors == 0 && why == "drained")
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    // Perform one event at its cycle
    function automatic void perform_event(logic [127:0] record);
        logic [7:0] code = record[95:88];
        logic [7:0] field = record[87:80];
        logic [31:0] data = record[79:48];
        logic [15:0] argument = record[15:0];
        case (code)
            EVENT_CORE_RESET: begin
                $display("cycle %0d: core reset for %0d cycles", cycle, argument);
                start_reset(int'(argument));
            end
            EVENT_READY_LOW: begin
                $display("cycle %0d: out_ready low", cycle);
                out_ready = 1'b0;
            end
            EVENT_READY_HIGH: begin
                $display("cycle %0d: out_ready high", cycle);
                out_ready = 1'b1;
            end
            EVENT_BIST_ENTER: begin
                $display("cycle %0d: BIST requested", cycle);
                bist_requested = 1'b1;
            end
            EVENT_BIST_LEAVE: begin
                $display("cycle %0d: mbist_en low", cycle);
                bist_requested = 1'b0;
                mbist_en = 1'b0;
                since_bist = 0;
                bist_runs_ended++;
            end
            EVENT_BIST_CHECK: begin
                if (mbist_fail !== data[3:0])
                    report_error($sformatf("mbist_fail is %04b, the case gives %04b", mbist_fail, data[3:0]));
                else
                    $display("cycle %0d: mbist_fail %04b as listed", cycle, mbist_fail);
            end
            EVENT_END: begin
                $display("cycle %0d: end of stimulus, draining", cycle);
                end_requested = 1'b1;
            end
            EVENT_LINE_DEPTH: begin
                $display("cycle %0d: line depth %0d", cycle, argument);
                ctl_line_depth = argument[10:0];
            end
            EVENT_SUPPRESSED: begin
                $display("cycle %0d: ctl_suppressed is to pulse %0d times in all", cycle, data);
                suppressed_checked = 1'b1;
                suppressed_wanted = int'(data);
            end
            EVENT_BIST_ACCESS: begin
                $display("cycle %0d: BIST access %05b at address %0d, data %b, compare with %b", cycle, field[4:0], data[8:0],
                         data[16], data[17]);
                mbist_men = field[0];
                mbist_wen = field[1];
                mbist_ren = field[2];
                mbist_compare = field[3];
                mbist_clear = field[4];
                mbist_addr = data[8:0];
                mbist_data = data[16];
                mbist_expect = data[17];
            end
            default:
                report_error($sformatf("event code %02h is not a slice event", code));
        endcase
    endfunction

    // Assert the core reset and drop the segment being sent
    function automatic void start_reset(int length);
        rst_core_n = 1'b0;
        reset_left = (length < 1) ? 1 : length;
        resets_done++;
        in_valid = 1'b0;
        offering = 1'b0;
        if (segment_open) begin
            while (next_input <= input_count && !input_records[next_input][128])
                next_input++;
            segment_open = 1'b0;
            segments_abandoned++;
            if (next_input <= input_count)
                idle_left = int'(input_records[next_input][143:136]);
        end
    endfunction

    // Decide whether the next input beat may be offered
    function automatic bit may_offer();
        logic [143:0] record = input_records[next_input];
        if (!rst_core_n || mbist_en || since_bist < SETTLE_CYCLES || since_reset < 1)
            return 1'b0;
        if (!record[128])
            return word_credits >= 1 || record[129];

        // Send a header only when the whole segment fits, as the deaggregator does
        // Bit 129 marks a beat that is offered past its word credits. Header
        // credits are always kept, because in_ready does not guard the header queue.
        return !bist_requested && header_credits >= 1 && (word_credits >= (int'(record[30:26]) + 1) / 2 || record[129]);
    endfunction

    // Sample the outputs at the clock edge
    function automatic void sample_outputs();
        bit accepted = in_valid && in_ready;
        bit taken = out_valid && out_ready;
        logic [44:0] beat = {out_channel, out_depth, out_sample1, out_sample0};
        int queue_words;
        int record;

        // Judge nothing before the reset has acted
        if (reset_edges < RESET_EDGES) begin
            reset_edges++;
            return;
        end

        // Check the reset and BIST behaviour of the ports
        if (!rst_core_n) begin
            if (out_valid !== 1'b0)
                report_error("out_valid is high during the core reset");
            if (in_ready !== 1'b0)
                report_error("in_ready is high during the core reset");
            if ({in_release_word, in_release_head, ctl_suppressed} !== 3'b000)
                report_error($sformatf("release %b%b suppressed %b during the core reset", in_release_word, in_release_head,
                                       ctl_suppressed));
            if (mbist_fail !== 4'b0000)
                report_error($sformatf("mbist_fail is %04b during the core reset", mbist_fail));
        end
        if (mbist_en && bist_cycles >= SETTLE_CYCLES) begin
            if (out_valid !== 1'b0)
                report_error("out_valid is high in BIST");
            if (in_ready !== 1'b0)
                report_error("in_ready is high in BIST");
        end
        if (!mbist_en && since_bist <= 1 && {out_valid, in_ready} !== 2'b00)
            report_error($sformatf("out_valid %b in_ready %b %0d cycles after mbist_en fell", out_valid, in_ready, since_bist));
        if (running && rst_core_n && $isunknown({out_valid, in_ready, in_release_word, in_release_head, ctl_suppressed, mbist_fail}))
            report_error($sformatf("control output unknown: out_valid %b in_ready %b release %b%b suppressed %b mbist_fail %b",
                                   out_valid, in_ready, in_release_word, in_release_head, ctl_suppressed, mbist_fail));
        if (out_valid === 1'b1 && $isunknown(beat))
            report_error("out beat has unknown bits while out_valid is high");

        // Check that no beat flushed by BIST is offered after the run
        if (running && rst_core_n && bist_runs_ended > 0 && out_valid === 1'b1) begin
            record = flushed_record(beat);
            if (record > 0 && record != flushed_reported) begin
                report_error($sformatf("out_valid offers a beat of the %s (record %0d) after BIST run %0d, which flushed it",
                                       expected_text(expected[record]), record, expected[record][47:45]));
                flushed_reported = record;
            end
        end

        // Check the held beat while the output is stalled
        if (stalled && rst_core_n && !mbist_en) begin
            if (out_valid !== 1'b1)
                report_error("out_valid fell while out_ready was low");
            else if (beat != stalled_beat)
                report_error($sformatf("out beat changed while out_ready was low: ch %0d depth %0d became ch %0d depth %0d",
                                       stalled_beat[44:42], stalled_beat[41:32], out_channel, out_depth));
        end
        stalled = rst_core_n && out_valid && !out_ready;
        stalled_beat = beat;

        if (!running)
            return;

        // Check in_ready against the words that the queue holds
        // A word is held until the decoder takes it. The release pulse comes
        // one cycle after the take, so a pulse in this cycle is a word gone.
        queue_words = WORD_CREDITS - word_credits - int'(in_release_word === 1'b1);
        if (rst_core_n && !mbist_en && since_bist > 1) begin
            if (since_release == 0) begin
                if (in_ready !== 1'b0)
                    report_error("in_ready is high in the first cycle after the core reset");
            end else if (in_ready !== (queue_words < QUEUE_WORDS)) begin
                report_error($sformatf("in_ready is %b with %0d of %0d words held", in_ready, queue_words, QUEUE_WORDS));
            end
        end
        if (rst_core_n && queue_words >= QUEUE_WORDS && in_ready === 1'b0) begin
            if (!queue_full) begin
                full_spells++;
                if (full_spells <= 3 && in_valid)
                    $display("cycle %0d: all %0d words held, in_ready low with a beat offered", cycle, queue_words);
                else if (full_spells <= 3)
                    $display("cycle %0d: all %0d words held, in_ready low", cycle, queue_words);
            end
            full_cycles++;
            if (in_valid)
                refused_cycles++;
            queue_full = 1'b1;
        end else begin
            queue_full = 1'b0;
        end
        since_release = rst_core_n ? since_release + 1 : 0;

        // Take the offered beat and the credit it uses
        if (accepted) begin
            if (in_first) begin
                header_credits--;
                headers_sent++;
                if (first_header_cycle < 0)
                    first_header_cycle = cycle;
            end else begin
                word_credits--;
            end
            next_input++;
            offering = 1'b0;
            segment_open = next_input <= input_count && !input_records[next_input][128];
            if (next_input <= input_count)
                idle_left = int'(input_records[next_input][143:136]);
        end
        if (!rst_core_n || mbist_en) begin
            word_credits = WORD_CREDITS;
            header_credits = HEADER_CREDITS;
        end else begin
            if (in_release_word)
                word_credits++;
            if (in_release_head)
                header_credits++;
            if (word_credits > WORD_CREDITS || header_credits > HEADER_CREDITS)
                report_error($sformatf("credits returned beyond the queue size: %0d words, %0d headers", word_credits,
                                       header_credits));
        end

        // Count suppressed segments
        if (rst_core_n && ctl_suppressed)
            suppressed_pulses++;

        // Check the output beat
        if (rst_core_n && out_valid && first_valid_cycle < 0)
            first_valid_cycle = cycle;
        if (rst_core_n && taken) begin
            take_beat(out_channel, out_depth, out_sample0, out_sample1);
            if (first_beat_cycle < 0)
                first_beat_cycle = cycle;
            last_beat_cycle = cycle;
        end
        if (out_valid || next_input <= input_count || word_credits != WORD_CREDITS || header_credits != HEADER_CREDITS ||
            mbist_en || !rst_core_n)
            quiet_cycles = 0;
        else
            quiet_cycles++;
    endfunction

    // Drive the inputs of the next cycle
    function automatic void drive_inputs();
        mbist_men = 1'b0;
        mbist_wen = 1'b0;
        mbist_ren = 1'b0;
        mbist_compare = 1'b0;
        mbist_clear = 1'b0;

        // Release the core reset after its cycles
        if (!rst_core_n && running) begin
            reset_left--;
            if (reset_left <= 0) begin
                rst_core_n = 1'b1;
                since_reset = 0;
            end
        end else if (since_reset < 1000000) begin
            since_reset++;
        end
        if (!mbist_en && since_bist < 1000000)
            since_bist++;
        if (mbist_en)
            bist_cycles++;

        // Perform the events of this cycle
        while (next_event <= event_count && int'(event_records[next_event][127:96]) <= cycle) begin
            perform_event(event_records[next_event]);
            next_event++;
        end

        // Enter BIST once the segment being sent is finished
        if (bist_requested && !mbist_en && !segment_open && !offering) begin
            $display("cycle %0d: mbist_en high", cycle);
            mbist_en = 1'b1;
            bist_cycles = 0;
        end

        // Offer the next input beat
        if (offering) begin
            in_valid = 1'b1;
        end else if (next_input > input_count) begin
            in_valid = 1'b0;
        end else if (idle_left > 0) begin
            idle_left--;
            in_valid = 1'b0;
        end else if (may_offer()) begin
            if (!input_records[next_input][128] && word_credits < 1) begin
                past_credit_beats++;
                $display("cycle %0d: input beat %0d offered past its credits (%0d word credits)", cycle, next_input,
                         word_credits);
            end
            offering = 1'b1;
            in_valid = 1'b1;
            in_first = input_records[next_input][128];
            in_data = input_records[next_input][127:0];
        end else begin
            in_valid = 1'b0;
        end
        if (!in_valid) begin
            in_first = 1'b0;
            in_data = '0;
        end
    endfunction

    // Clock
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.51;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // Run
    initial begin
        string folder;
        int gates_open;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";

        // Open every clock gate when asked, as the scan capture cycle does
        if ($value$plusargs("test_mode=%d", gates_open))
            test_mode = gates_open != 0;

        folder = {"tests/cases/slice/", test_name, "/"};
        $display("slice bench: test %s, test_mode %b, core period %0.3f ns", test_name, test_mode, period_ns);

        // Read the case
        if (test_name == "" || !file_exists({folder, "in.hex"}) || !file_exists({folder, "events.hex"}) ||
            !file_exists({folder, "expect.hex"})) begin
            $display("ERROR: the case files of test '%s' are missing in %s", test_name, folder);
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh({folder, "in.hex"}, input_records);
        $readmemh({folder, "events.hex"}, event_records);
        $readmemh({folder, "expect.hex"}, expected);
        input_count = case_count("in.hex", INPUT_RECORDS, input_records[0]);
        event_count = case_count("events.hex", EVENT_RECORDS, 144'(event_records[0]));
        expected_count = case_count("expect.hex", EXPECT_RECORDS, 144'(expected[0]));
        $display("case: %0d input beats, %0d events, %0d listed beats", input_count, event_count, expected_count);

        // Read the output cycles where the case gives them
        if (file_exists({folder, "timing.hex"})) begin
            $readmemh({folder, "timing.hex"}, beat_cycles);
            timed_count = case_count("timing.hex", EXPECT_RECORDS, 144'(beat_cycles[0]));
            if (timed_count != expected_count)
                report_error($sformatf("timing.hex holds %0d records for %0d listed beats", timed_count, expected_count));
            else
                $display("case: every listed beat is checked in its cycle");
        end
        watchdog_cycles = 4 * (input_count + idle_total() + expected_count) + 20000;
        if (event_count > 0)
            watchdog_cycles += int'(event_records[event_count][127:96]);
        if (input_count > 0)
            idle_left = int'(input_records[1][143:136]);

        // Reset the slice
        repeat (8) begin
            @(posedge clk_core);
            sample_outputs();
        end
        #1;
        rst_core_n = 1'b1;
        running = 1'b1;
        since_reset = 0;
        $display("reset released at %0.3f ns", $realtime);

        // Run one cycle at a time
        forever begin
            drive_inputs();
            @(posedge clk_core);
            cycle++;
            sample_outputs();
            if (cycle % PROGRESS_CYCLES == 0)
                $display("cycle %0d: %0d input beats taken, %0d beats checked", cycle, next_input - 1, beats_checked);
            if (end_requested && next_event > event_count && quiet_cycles >= QUIET_CYCLES)
                finish_run("drained");
            if (cycle >= watchdog_cycles) begin
                report_error($sformatf("watchdog: no end after %0d cycles (input beat %0d of %0d, listed beat %0d of %0d)",
                                       cycle, next_input, input_count, next_expected, expected_count));
                finish_run("watchdog");
            end
            #1;
        end
    end

endmodule
