// Link decompressor testbench
`timescale 1ns/1ps

module dcmp_top_tb;

    // Case sizes and limits
    localparam int LINK_RECORDS = 1 << 19;
    localparam int EVENT_RECORDS = 1 << 12;
    localparam int EXPECT_RECORDS = 1 << 17;
    localparam int SLICES = 4;
    localparam int QUIET_CYCLES = 2048;
    localparam int ERROR_LIMIT = 10;
    localparam int RESYNC_RECORDS = 4096;
    localparam int PROGRESS_LINK_CYCLES = 2048;
    localparam int WATCHDOG_LINK_CYCLES = 20000;
    localparam int RESET_EDGES = 3;

    // Register handshake in clk_reg edges: reg_ack rises on the fifth edge after the one raising reg_req and
    // falls on the second after the one lowering it. The port's copy of the core reset is released through
    // two flops, so reg_ack rises no earlier than the third edge that samples rst_core_n high.
    localparam int ACK_RISE_EDGES = 5;
    localparam int ACK_FALL_EDGES = 2;
    localparam int CORE_RELEASE_EDGES = 3;

    // Bound the time from test_mbist_en to test_mbist_done. A run takes four idle cycles, 5,120 accesses and five
    // cycles to judge, and entry adds the synchronizer and the frame that the deaggregator is still sending.
    localparam int BIST_RUN_CYCLES = 4 + 5120 + 5;
    localparam int BIST_ENTRY_MIN = 2;
    localparam int BIST_ENTRY_MAX = 22;

    // Event codes
    localparam logic [7:0] EVENT_LINK_RESET = 8'h01;
    localparam logic [7:0] EVENT_CORE_RESET = 8'h02;
    localparam logic [7:0] EVENT_REG_RESET = 8'h03;
    localparam logic [7:0] EVENT_READY_LOW = 8'h04;
    localparam logic [7:0] EVENT_READY_HIGH = 8'h05;
    localparam logic [7:0] EVENT_WRITE = 8'h06;
    localparam logic [7:0] EVENT_READ = 8'h07;
    localparam logic [7:0] EVENT_BIST_ENTER = 8'h08;
    localparam logic [7:0] EVENT_BIST_LEAVE = 8'h09;
    localparam logic [7:0] EVENT_BIST_CHECK = 8'h0A;
    localparam logic [7:0] EVENT_END = 8'h0B;
    localparam logic [7:0] EVENT_READ_AT_LEAST = 8'h0D;
    localparam logic [7:0] EVENT_TEST_MODE = 8'h0F;

    // Refusal bit, checked in every STATUS read
    localparam logic [7:0] ADDRESS_STATUS = 8'h01;
    localparam logic [31:0] STATUS_DEPTH_REFUSED = 32'h10;

    // Clocks and run options
    real core_period_ns = 8.51;
    real link_period_ns = 8.0;
    real reg_period_ns = 40.0;
    string test_name = "";
    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_reg = 1'b0;

    // Design ports
    logic rst_link_n = 1'b0;
    logic [63:0] link_data = '0;
    logic link_valid = 1'b0;
    logic rst_core_n = 1'b0;
    logic [3:0] bf_valid;
    logic [3:0] bf_ready = 4'hF;
    logic [63:0] bf_sample0;
    logic [63:0] bf_sample1;
    logic [11:0] bf_channel;
    logic [39:0] bf_depth;
    logic rst_reg_n = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic test_mode = 1'b0;
    logic test_scan_en = 1'b0;
    logic [15:0] test_scan_in = '0;
    logic [15:0] test_scan_out;
    logic test_mbist_en = 1'b0;
    logic test_mbist_done;
    logic test_mbist_fail;

    dcmp_top dut (
        .clk_link        (clk_link),
        .rst_link_n      (rst_link_n),
        .link_data       (link_data),
        .link_valid      (link_valid),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .bf_valid        (bf_valid),
        .bf_ready        (bf_ready),
        .bf_sample0      (bf_sample0),
        .bf_sample1      (bf_sample1),
        .bf_channel      (bf_channel),
        .bf_depth        (bf_depth),
        .clk_reg         (clk_reg),
        .rst_reg_n       (rst_reg_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .test_mode       (test_mode),
        .test_scan_en    (test_scan_en),
        .test_scan_in    (test_scan_in),
        .test_scan_out   (test_scan_out),
        .test_mbist_en   (test_mbist_en),
        .test_mbist_done (test_mbist_done),
        .test_mbist_fail (test_mbist_fail)
    );

    // Case files
    logic [64:0] link_records [0:LINK_RECORDS];
    logic [127:0] event_records [0:EVENT_RECORDS];
    logic [63:0] expect_load [0:EXPECT_RECORDS];
    logic [63:0] expected [SLICES][EXPECT_RECORDS];
    int link_count = 0;
    int event_count = 0;
    int expected_count [SLICES] = '{default: 0};

    // Run state
    int errors = 0;
    int error_limit = ERROR_LIMIT;
    bit finishing = 1'b0;
    bit finished = 1'b0;
    bit running = 1'b0;
    bit end_requested = 1'b0;
    realtime watchdog_ns = 0.0;
    int last_event_cycle = 0;
    int link_cycle = 0;
    int core_cycle = 0;
    int core_edges = 0;
    int reg_edges = 0;
    int next_event = 1;
    int quiet_cycles = 0;

    // Requests from the event list to the clock domains
    int link_reset_left = 0;
    int core_reset_left = 0;
    int core_resets = 0;
    int core_high_reg_edges = 0;
    int reg_high_reg_edges = 0;
    int reg_reset_left = 0;

    // Link reset placed a set time after a clk_link edge, and the latest edge of each clock
    int placed_link_ps = 0;
    int placed_link_core_ps = 0;
    realtime placed_link_edge_ns = 0.0;
    realtime link_edge_ns = 0.0;
    realtime core_edge_ns = 0.0;

    // Core reset placed after the clk_reg edge that raises the next register request
    int placed_reset_ps = 0;
    int placed_reset_cycles = 0;
    realtime placed_reset_armed_ns = 0.0;
    logic [3:0] ready_request = 4'hF;
    logic bist_request = 1'b0;
    logic mbist_done_seen = 1'b0;
    logic mbist_fail_seen = 1'b0;

    // Register accesses
    logic [127:0] access_queue [$];
    logic [127:0] access = '0;
    int access_state = 0;
    int accesses_done = 0;
    int accesses_abandoned = 0;
    int core_resets_at_request = 0;
    logic ack_before = 1'b0;
    logic [31:0] read_value = '0;
    int reg_edge_count = 0;
    realtime reg_edge_ns = 0.0;
    realtime request_edge_ns = 0.0;
    int request_edge = 0;
    int release_edge = -1;
    bit timed_access = 1'b0;

    // Resets whose pin rose since the last register cycle, by event code
    logic [3:1] reset_ended = '0;
    realtime reset_end_ns [3:1] = '{default: 0.0};

    // Output checking per slice
    int next_expected [SLICES] = '{default: 1};
    int beats_checked [SLICES] = '{default: 0};
    int optional_skipped [SLICES] = '{default: 0};
    int segments_missing [SLICES] = '{default: 0};
    int samples_missing [SLICES] = '{default: 0};
    int first_beat_cycle [SLICES] = '{default: -1};
    int last_beat_cycle [SLICES] = '{default: -1};
    int last_segment [SLICES] = '{default: -1};
    bit steady [SLICES] = '{default: 1'b0};
    bit stalled [SLICES] = '{default: 1'b0};
    logic [44:0] stalled_beat [SLICES] = '{default: '0};
    logic bist_before = 1'b0;
    logic done_before = 1'b0;
    logic fail_before = 1'b0;
    int bist_low_cycles = 0;
    int bist_rise_cycle = -1;
    int bist_rise_resets = 0;
    int bist_runs_ended = 0;
    int flushed_reported [SLICES] = '{default: 0};

    // Report one failed check and stop after too many
    function automatic void report_error(string text);
        if (finished)
            return;
        errors++;
        $display("ERROR %0.3f ns, link cycle %0d: %s", $realtime, link_cycle, text);
        if (errors >= error_limit && !finishing)
            finish_run("too many errors");
    endfunction

    // Name a register for the progress lines
    function automatic string register_name(logic [7:0] address);
        case (address)
            8'h00: return "ID";
            8'h01: return "STATUS";
            8'h02: return "LINE_DEPTH";
            8'h03: return "BIST_FAIL";
            8'h10: return "CRC_FAIL";
            8'h11: return "HEADER_FAIL";
            8'h12: return "FIFO_OVERFLOW";
            8'h13: return "LOCK_LOSS";
            8'h14: return "QUEUE_DROP";
            8'h15: return "BIST_DROP";
            8'h16: return "CONTINUITY";
            8'h17: return "SUPPRESSED";
            8'h18: return "FRAMES";
            default: begin
                if (address >= 8'h20 && address < 8'h40)
                    return $sformatf("MAP %0d", address - 8'h20);
                return "unlisted";
            end
        endcase
    endfunction

    function automatic string reset_name(logic [15:0] code);
        case (code)
            16'(EVENT_LINK_RESET): return "link";
            16'(EVENT_CORE_RESET): return "core";
            16'(EVENT_REG_RESET): return "register";
            default: return "unknown";
        endcase
    endfunction

    function automatic bit reset_asserted(logic [15:0] code);
        case (code)
            16'(EVENT_LINK_RESET): return !rst_link_n || placed_link_ps != 0;
            16'(EVENT_CORE_RESET): return !rst_core_n;
            16'(EVENT_REG_RESET): return !rst_reg_n;
            default: return 1'b0;
        endcase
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
    function automatic void skip_segment(int slice);
        int index = next_expected[slice];
        logic [14:0] segment = expected[slice][index][62:48];
        string how = "missing";
        if (index > 1 && expected[slice][index - 1][62:48] == segment)
            how = "cut short";
        while (index <= expected_count[slice] && expected[slice][index][62:48] == segment)
            index++;
        next_expected[slice] = index;
        optional_skipped[slice]++;
        $display("%0.3f ns: slice %0d optional segment %0d %s", $realtime, slice, segment, how);
    endfunction

    // Move past required segments that a later segment's first beat shows to be missing
    // Each one is an error, and the check goes on with the segment that arrived.
    function automatic bit skip_missing(int slice, logic [44:0] seen);
        int index = next_expected[slice];
        int found = 0;
        int first;
        int samples;
        for (int ahead = index + 1; ahead <= expected_count[slice] && ahead <= index + RESYNC_RECORDS; ahead++) begin
            if (expected[slice][ahead][62:48] != expected[slice][ahead - 1][62:48] && expected[slice][ahead][44:0] == seen) begin
                found = ahead;
                break;
            end
        end
        if (found == 0)
            return 1'b0;
        while (index < found) begin
            first = index;
            samples = 0;
            while (index < found && expected[slice][index][62:48] == expected[slice][first][62:48]) begin
                if (!expected[slice][index][63])
                    samples += 2;
                index++;
            end
            if (samples > 0) begin
                segments_missing[slice]++;
                samples_missing[slice] += samples;
                report_error($sformatf("slice %0d %s (record %0d) is missing, %0d samples", slice,
                                       expected_text(expected[slice][first]), first, samples));
            end
        end
        next_expected[slice] = found;
        return 1'b1;
    endfunction

    // Match one output beat against the expected list of its slice; return the record or 0
    function automatic int take_beat(int slice, logic [44:0] seen);
        string seen_text = $sformatf("ch %0d depth %0d samples %04h %04h", seen[44:42], seen[41:32], seen[15:0], seen[31:16]);
        forever begin
            if (next_expected[slice] > expected_count[slice]) begin
                report_error($sformatf("slice %0d beat %s follows the end of its list", slice, seen_text));
                return 0;
            end
            if (expected[slice][next_expected[slice]][44:0] == seen) begin
                next_expected[slice]++;
                beats_checked[slice]++;
                return next_expected[slice] - 1;
            end
            if (!expected[slice][next_expected[slice]][63]) begin
                if (skip_missing(slice, seen))
                    continue;
                report_error($sformatf("slice %0d beat %s does not match the %s (record %0d)", slice, seen_text,
                                       expected_text(expected[slice][next_expected[slice]]), next_expected[slice]));
                return 0;
            end
            skip_segment(slice);
        end
    endfunction

    // Find an offered beat among the segments that an ended BIST run flushed; return the record or 0
    // Bits 47:45 of a record name the run that may find its segment in the
    // slice. The flush drops such a beat, so it may not be offered again, and
    // it can only stand among the optional records ahead of the next required one.
    function automatic int flushed_record(int slice, logic [44:0] seen);
        logic [63:0] listed;
        for (int index = next_expected[slice]; index <= expected_count[slice] && index <= next_expected[slice] + RESYNC_RECORDS;
             index++) begin
            listed = expected[slice][index];
            if (listed[47:45] != 3'd0 && int'(listed[47:45]) <= bist_runs_ended && listed[44:0] == seen)
                return index;
            if (!listed[63])
                return 0;
        end
        return 0;
    endfunction

    // Check that the beats of one segment leave in consecutive cycles
    // A frame reaches its slice as one burst, a beat a cycle, which is faster
    // than the decoder takes its bits, so only bf_ready, a reset or BIST may
    // hold a segment's next beat back.
    function automatic void check_steady(int slice, int record);
        int segment = int'(expected[slice][record][62:48]);
        if (steady[slice] && segment == last_segment[slice] && core_cycle != last_beat_cycle[slice] + 1)
            report_error($sformatf("slice %0d segment %0d: beat at depth %0d left %0d cycles after the one before", slice,
                                   segment, expected[slice][record][41:32], core_cycle - last_beat_cycle[slice]));
        last_segment[slice] = segment;
        steady[slice] = 1'b1;
    endfunction

    function automatic bit file_exists(string path);
        int handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    // Check a record count against the bench's room
    function automatic int case_count(string path, int capacity, logic [127:0] first_field);
        int count = int'(first_field);
        if (count > capacity) begin
            report_error($sformatf("%s holds %0d records, more than the bench's %0d", path, count, capacity));
            return 0;
        end
        return count;
    endfunction

    // Final checks and verdict
    function automatic void finish_run(string why);
        real rate;
        real lowest = 1.0e9;
        int span;
        bit first;
        if (finishing)
            return;
        finishing = 1'b1;
        $display("end of run (%s) at %0.3f ns, link cycle %0d", why, $realtime, link_cycle);
        if (errors < error_limit) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                first = 1'b1;
                for (int index = next_expected[slice]; index <= expected_count[slice]; index++) begin
                    if (expected[slice][index][63])
                        continue;
                    if (first || expected[slice][index][62:48] != expected[slice][index - 1][62:48])
                        segments_missing[slice]++;
                    if (first)
                        report_error($sformatf("slice %0d %s (record %0d) never arrived", slice,
                                               expected_text(expected[slice][index]), index));
                    first = 1'b0;
                    samples_missing[slice] += 2;
                end
            end
        end

        // Print the throughput figure
        for (int slice = 0; slice < SLICES; slice++) begin
            span = last_beat_cycle[slice] - first_beat_cycle[slice] + 1;
            rate = (first_beat_cycle[slice] < 0) ? 0.0 : 2.0 * beats_checked[slice] / span;
            if (rate < lowest)
                lowest = rate;
            $display("slice %0d: %0d of %0d listed beats checked, %0d optional segments left out, %0d samples in %0d cycles",
                     slice, beats_checked[slice], expected_count[slice], optional_skipped[slice], 2 * beats_checked[slice],
                     (first_beat_cycle[slice] < 0) ? 0 : span);
            if (segments_missing[slice] > 0)
                $display("slice %0d: %0d required segments missing, %0d samples", slice, segments_missing[slice],
                         samples_missing[slice]);
        end
        if (test_name == "workload")
            $display("FIGURE samples_per_cycle %0.2f", $floor(100.0 * lowest) / 100.0);

        // Print the summary
        $display("summary: test %s, %0d link words sent, %0d events, %0d register accesses (%0d abandoned), %0d errors",
                 test_name, (link_cycle < link_count) ? link_cycle : link_count, next_event - 1, accesses_done,
                 accesses_abandoned, errors);
        finished = 1'b1;
        if (errors == 0 && why == "drained")
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    // Perform one event; return 0 while it has to wait
    function automatic bit perform_event(logic [127:0] record);
        logic [7:0] code = record[95:88];
        logic [7:0] field = record[87:80];
        logic [31:0] data = record[79:48];
        logic [15:0] argument = record[15:0];
        case (code)
            EVENT_LINK_RESET: begin
                if (link_reset_left > 0 || placed_link_ps != 0)
                    report_error($sformatf("link reset at link cycle %0d while the one before is still asserted", link_cycle));
                link_reset_left = (argument == 0) ? 1 : int'(argument);
                if (data == 0) begin
                    $display("link cycle %0d: link reset for %0d cycles", link_cycle, argument);
                    rst_link_n = 1'b0;
                end else if (data <= 1000 || data >= 1000 * (int'(link_period_ns) * link_reset_left + 1)) begin
                    report_error($sformatf("a link reset %0d ps after the clk_link edge does not fall inside its %0d cycles",
                                           data, link_reset_left));
                end else begin
                    placed_link_ps = int'(data);
                    placed_link_core_ps = int'(record[47:16]);
                    placed_link_edge_ns = link_edge_ns;
                end
            end
            EVENT_CORE_RESET: begin
                if (data == 0) begin
                    $display("link cycle %0d: core reset for %0d cycles", link_cycle, argument);
                    start_core_reset(int'(argument));
                end else begin
                    $display("link cycle %0d: core reset for %0d cycles, %0d ps after the edge raising the next register request",
                             link_cycle, argument, data);
                    placed_reset_ps = int'(data);
                    placed_reset_cycles = (argument == 0) ? 1 : int'(argument);
                    placed_reset_armed_ns = $realtime;
                end
            end
            EVENT_REG_RESET: begin
                $display("link cycle %0d: register reset for %0d cycles", link_cycle, argument);
                start_reg_reset((argument == 0) ? 1 : int'(argument));
            end
            EVENT_READY_LOW: begin
                $display("link cycle %0d: bf_ready low for slices %04b", link_cycle, field[3:0]);
                ready_request = ready_request & ~field[3:0];
            end
            EVENT_READY_HIGH: begin
                $display("link cycle %0d: bf_ready high for slices %04b", link_cycle, field[3:0]);
                ready_request = ready_request | field[3:0];
            end
            EVENT_WRITE, EVENT_READ, EVENT_READ_AT_LEAST: begin
                // An access held for the end of a reset must be queued while that reset is asserted
                if (argument != 0 && !reset_asserted(argument))
                    report_error($sformatf("register access %02h waits for the end of the %s reset, which is not asserted", field,
                                           reset_name(argument)));
                access_queue.push_back(record);
            end
            EVENT_BIST_ENTER: begin
                $display("link cycle %0d: test_mbist_en high", link_cycle);
                bist_request = 1'b1;
            end
            EVENT_BIST_LEAVE: begin
                $display("link cycle %0d: test_mbist_en low", link_cycle);
                bist_request = 1'b0;
            end
            EVENT_BIST_CHECK: begin
                if (!mbist_done_seen)
                    return 1'b0;
                if (mbist_fail_seen !== data[0])
                    report_error($sformatf("test_mbist_fail is %b at test_mbist_done, the case gives %b", mbist_fail_seen, data[0]));
                else
                    $display("link cycle %0d: test_mbist_done, result %b as listed", link_cycle, mbist_fail_seen);
            end
            EVENT_TEST_MODE: begin
                $display("link cycle %0d: test_mode %0d", link_cycle, data[0]);
                test_mode = data[0];
            end
            EVENT_END: begin
                $display("link cycle %0d: end of stimulus, draining", link_cycle);
                end_requested = 1'b1;
            end
            default:
                report_error($sformatf("event code %02h is not a top event", code));
        endcase
        return 1'b1;
    endfunction

    // Assert the core reset for a number of core cycles
    function automatic void start_core_reset(int length);
        rst_core_n = 1'b0;
        core_reset_left = (length < 1) ? 1 : length;
        core_resets++;
    endfunction

    // Link domain: one record a cycle, then the events of that cycle
    function automatic void link_drive();
        if (link_reset_left > 0) begin
            link_reset_left--;
            if (link_reset_left == 0) begin
                rst_link_n = 1'b1;
                reset_ended[EVENT_LINK_RESET] = 1'b1;
                reset_end_ns[EVENT_LINK_RESET] = $realtime;
            end
        end
        if (link_cycle < link_count) begin
            link_valid = link_records[link_cycle + 1][64];
            link_data = link_records[link_cycle + 1][63:0];
        end else begin
            link_valid = 1'b0;
            link_data = '0;
        end
        while (next_event <= event_count && int'(event_records[next_event][127:96]) <= link_cycle) begin
            if (!perform_event(event_records[next_event]))
                break;
            next_event++;
        end
        if (link_cycle > 0 && link_cycle % PROGRESS_LINK_CYCLES == 0)
            $display("link cycle %0d: beats checked %0d %0d %0d %0d", link_cycle, beats_checked[0], beats_checked[1],
                     beats_checked[2], beats_checked[3]);
    endfunction

    // Core domain: sample the slice streams at the edge
    function automatic void core_sample();
        logic [44:0] beat;
        int record;
        bit in_bist = test_mbist_en || bist_before;

        // Judge nothing before the reset has acted
        if (core_edges < RESET_EDGES) begin
            core_edges++;
            return;
        end

        // Check that the BIST result holds until test_mbist_en falls
        bist_low_cycles = test_mbist_en ? 0 : bist_low_cycles + 1;
        if (rst_core_n && done_before && test_mbist_en && bist_before) begin
            if (test_mbist_done !== 1'b1)
                report_error("test_mbist_done fell while test_mbist_en was high");
            else if (test_mbist_fail !== fail_before)
                report_error("test_mbist_fail changed while test_mbist_done was high");
        end
        if (running && bist_low_cycles >= 8 && test_mbist_done !== 1'b0)
            report_error("test_mbist_done is still high 8 cycles after test_mbist_en fell");

        // Time the March C- run from the rise of test_mbist_en
        if (test_mbist_en && !bist_before) begin
            bist_rise_cycle = core_cycle;
            bist_rise_resets = core_resets;
        end
        if (rst_core_n && test_mbist_done === 1'b1 && !done_before && bist_rise_cycle >= 0) begin
            if (core_cycle - bist_rise_cycle < BIST_RUN_CYCLES + BIST_ENTRY_MIN ||
                core_cycle - bist_rise_cycle > BIST_RUN_CYCLES + BIST_ENTRY_MAX)
                report_error($sformatf("test_mbist_done rose %0d core cycles after test_mbist_en, not %0d to %0d",
                                       core_cycle - bist_rise_cycle, BIST_RUN_CYCLES + BIST_ENTRY_MIN,
                                       BIST_RUN_CYCLES + BIST_ENTRY_MAX));
            else
                $display("%0.3f ns: test_mbist_done %0d core cycles after test_mbist_en rose", $realtime,
                         core_cycle - bist_rise_cycle);
        end
        done_before = rst_core_n && (test_mbist_done === 1'b1);
        fail_before = test_mbist_fail;
        if (bist_before && !test_mbist_en)
            bist_runs_ended++;
        bist_before = test_mbist_en;
        if (test_mbist_done === 1'b1) begin
            mbist_done_seen = 1'b1;
            mbist_fail_seen = test_mbist_fail;
        end else if (!test_mbist_en) begin
            mbist_done_seen = 1'b0;
        end

        // Check the ports during the core reset and BIST
        if (!rst_core_n && bf_valid !== 4'b0)
            report_error($sformatf("bf_valid is %04b during the core reset", bf_valid));
        if (!rst_core_n && test_mbist_done !== 1'b0)
            report_error("test_mbist_done is high during the core reset");
        if (test_mbist_done === 1'b1 && bf_valid !== 4'b0)
            report_error($sformatf("bf_valid is %04b while test_mbist_done is high", bf_valid));

        // Check that bf_valid stays low in BIST
        // mbist_en follows test_mbist_en within BIST_ENTRY_MAX cycles, and the
        // flush holds bf_valid low from the cycle after until test_mbist_en falls.
        if (rst_core_n && test_mbist_en && bist_rise_cycle >= 0 && core_resets == bist_rise_resets &&
            core_cycle - bist_rise_cycle > BIST_ENTRY_MAX + 1 && bf_valid !== 4'b0)
            report_error($sformatf("bf_valid is %04b %0d core cycles after test_mbist_en rose", bf_valid,
                                   core_cycle - bist_rise_cycle));

        if (running && $isunknown({bf_valid, test_mbist_done, test_mbist_fail}))
            report_error($sformatf("control output unknown: bf_valid %b test_mbist_done %b test_mbist_fail %b", bf_valid,
                                   test_mbist_done, test_mbist_fail));

        for (int slice = 0; slice < SLICES; slice++) begin
            beat = {bf_channel[3 * slice +: 3], bf_depth[10 * slice +: 10], bf_sample1[16 * slice +: 16],
                    bf_sample0[16 * slice +: 16]};
            if (bf_valid[slice] === 1'b1 && $isunknown(beat))
                report_error($sformatf("slice %0d beat has unknown bits while bf_valid is high", slice));

            // Check that no beat flushed by BIST is offered after the run
            if (running && rst_core_n && bist_runs_ended > 0 && bf_valid[slice] === 1'b1) begin
                record = flushed_record(slice, beat);
                if (record > 0 && record != flushed_reported[slice]) begin
                    report_error($sformatf("slice %0d offers a beat of the %s (record %0d) after BIST run %0d, which flushed it",
                                           slice, expected_text(expected[slice][record]), record,
                                           expected[slice][record][47:45]));
                    flushed_reported[slice] = record;
                end
            end

            // Check the held beat while the slice is stalled
            if (stalled[slice] && rst_core_n && !in_bist) begin
                if (bf_valid[slice] !== 1'b1)
                    report_error($sformatf("slice %0d bf_valid fell while bf_ready was low", slice));
                else if (beat != stalled_beat[slice])
                    report_error($sformatf("slice %0d beat changed while bf_ready was low: ch %0d depth %0d became ch %0d depth %0d",
                                           slice, stalled_beat[slice][44:42], stalled_beat[slice][41:32], beat[44:42],
                                           beat[41:32]));
            end
            stalled[slice] = rst_core_n && bf_valid[slice] && !bf_ready[slice];
            stalled_beat[slice] = beat;
            if (!bf_ready[slice] || !rst_core_n || in_bist)
                steady[slice] = 1'b0;

            // Check each beat taken by the beamformer
            if (running && rst_core_n && bf_valid[slice] && bf_ready[slice]) begin
                record = take_beat(slice, beat);
                if (record > 0)
                    check_steady(slice, record);
                if (first_beat_cycle[slice] < 0)
                    first_beat_cycle[slice] = core_cycle;
                last_beat_cycle[slice] = core_cycle;
            end
        end
        if (bf_valid != 4'b0 || !end_requested || link_cycle <= link_count || next_event <= event_count || access_state != 0 ||
            access_queue.size() != 0)
            quiet_cycles = 0;
        else
            quiet_cycles++;
    endfunction

    // Core domain: release the reset, drive bf_ready and test_mbist_en after the edge
    function automatic void core_drive();
        if (core_reset_left > 0) begin
            core_reset_left--;
            if (core_reset_left == 0) begin
                rst_core_n = 1'b1;
                reset_ended[EVENT_CORE_RESET] = 1'b1;
                reset_end_ns[EVENT_CORE_RESET] = $realtime;
            end
        end
        bf_ready = ready_request;
        test_mbist_en = bist_request;
    endfunction

    // Register domain: check reg_ack and run the four-phase handshake
    function automatic void reg_cycle();
        logic ack = reg_ack;
        logic [7:0] code = access[95:88];
        logic [7:0] address = access[87:80];
        logic [31:0] data = access[79:48];
        logic [31:0] mask = (address == ADDRESS_STATUS) ? access[47:16] | STATUS_DEPTH_REFUSED : access[47:16];
        logic [31:0] value;
        int core_high_before = core_high_reg_edges;
        bit timed = timed_access && access_state != 0 && core_resets == core_resets_at_request;

        // Count the edges and how long each reset pin has been high
        reg_edge_count++;
        reg_edge_ns = $realtime;
        core_high_reg_edges = (rst_core_n === 1'b1) ? core_high_reg_edges + 1 : 0;
        reg_high_reg_edges = (rst_reg_n === 1'b1) ? reg_high_reg_edges + 1 : 0;

        // Check the acknowledge once the reset has acted
        if (reg_edges < RESET_EDGES) begin
            reg_edges++;
            return;
        end
        if (running && $isunknown(ack))
            report_error("reg_ack is unknown");
        if (!rst_reg_n && ack !== 1'b0)
            report_error("reg_ack is high during the register reset");
        if (ack === 1'b1 && !ack_before) begin
            if (!reg_req)
                report_error("reg_ack rose with no request");
            if (core_high_before < CORE_RELEASE_EDGES)
                report_error($sformatf("reg_ack rose on the clk_reg edge %0d after rst_core_n rose, before the port leaves the core reset",
                                       core_high_before));
            if (timed && reg_edge_count - 1 - request_edge != ACK_RISE_EDGES)
                report_error($sformatf("reg_ack rose on the clk_reg edge %0d after the one raising reg_req, not the %0d",
                                       reg_edge_count - 1 - request_edge, ACK_RISE_EDGES));
        end
        if (ack === 1'b0 && ack_before && reg_req && rst_reg_n && core_resets == core_resets_at_request)
            report_error("reg_ack fell while reg_req was still high");
        if (ack === 1'b0 && ack_before && timed && release_edge >= 0 && reg_edge_count - 1 - release_edge != ACK_FALL_EDGES)
            report_error($sformatf("reg_ack fell on the clk_reg edge %0d after the one lowering reg_req, not the %0d",
                                   reg_edge_count - 1 - release_edge, ACK_FALL_EDGES));
        ack_before = (ack === 1'b1);

        // Advance the handshake
        if (access_state == 1 && ack === 1'b1) begin
            value = reg_rdata;
            if (code == EVENT_WRITE) begin
                $display("%0.3f ns: register write %02h %s = %08h done", $realtime, address, register_name(address), data);
            end else if ($isunknown(value)) begin
                report_error($sformatf("register read %02h %s returned unknown bits %08h", address, register_name(address), value));
            end else if (code == EVENT_READ && (value & mask) != (data & mask)) begin
                report_error($sformatf("register read %02h %s gave %08h, the case gives %08h under mask %08h", address,
                                       register_name(address), value, data, mask));
            end else if (code == EVENT_READ_AT_LEAST && (value & mask) < (data & mask)) begin
                report_error($sformatf("register read %02h %s gave %08h, the case gives at least %08h under mask %08h", address,
                                       register_name(address), value, data, mask));
            end else begin
                $display("%0.3f ns: register read %02h %s = %08h as listed", $realtime, address, register_name(address), value);
            end
            read_value = value;
            access_state = 2;
        end else if (access_state == 2 && ack === 1'b1 && code != EVENT_WRITE && reg_rdata !== read_value) begin
            report_error($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", read_value, reg_rdata));
        end else if (access_state == 2 && ack === 1'b0) begin
            access_state = 0;
            accesses_done++;
        end
    endfunction

    // Assert the register reset, which abandons a request in flight
    function automatic void start_reg_reset(int length);
        rst_reg_n = 1'b0;
        reg_reset_left = length;
        if (access_state == 1) begin
            $display("%0.3f ns: register access %02h abandoned by the register reset", $realtime, access[87:80]);
            accesses_abandoned++;
        end
        if (access_state != 0)
            accesses_done++;
        access_state = 0;
        reg_req = 1'b0;
    endfunction

    // Register domain: release the reset and drive the request after the edge
    function automatic void reg_drive();
        logic [15:0] held;
        string kind;
        if (reg_reset_left > 0) begin
            reg_reset_left--;
            if (reg_reset_left == 0) begin
                rst_reg_n = 1'b1;
                reset_ended[EVENT_REG_RESET] = 1'b1;
                reset_end_ns[EVENT_REG_RESET] = $realtime;
            end
        end

        // Start the next access once the previous one has ended, or at once when its reset has just ended
        held = (access_queue.size() > 0) ? access_queue[0][15:0] : 16'h0;
        if (access_state == 0 && rst_reg_n && access_queue.size() > 0 && (held == 0 || reset_ended[held[1:0]])) begin
            access = access_queue.pop_front();
            reg_write = (access[95:88] == EVENT_WRITE);
            reg_addr = access[87:80];
            reg_wdata = reg_write ? access[79:48] : 32'h0;
            reg_req = 1'b1;
            core_resets_at_request = core_resets;
            request_edge = reg_edge_count;
            request_edge_ns = reg_edge_ns;
            release_edge = -1;
            timed_access = core_high_reg_edges > CORE_RELEASE_EDGES && reg_high_reg_edges > CORE_RELEASE_EDGES;
            access_state = 1;
            kind = reg_write ? "write" : "read";
            if (held != 0)
                $display("%0.3f ns: register %s %02h %s requested in the first register cycle after the %s reset, %0.3f ns %s",
                         $realtime, kind, reg_addr, register_name(reg_addr), reset_name(held),
                         $realtime - reset_end_ns[held[1:0]], "after its pin rose");
        end else if (access_state == 2) begin
            if (reg_req)
                release_edge = reg_edge_count;
            reg_req = 1'b0;
        end

        // Check that no held access has missed the end of its reset
        foreach (access_queue[index]) begin
            held = access_queue[index][15:0];
            if (held != 0 && reset_ended[held[1:0]])
                report_error($sformatf("register access %02h cannot start in the first register cycle after the %s reset",
                                       access_queue[index][87:80], reset_name(held)));
        end
        reset_ended = '0;
    endfunction

    // Check at any time that reg_ack does not rise while the core domain is in reset
    always @(posedge reg_ack)
        if (running && rst_core_n !== 1'b1)
            report_error("reg_ack rose while rst_core_n was low");

    // Pull the core reset a set time after the clk_reg edge that raises the next register request
    initial begin
        forever begin
            wait (placed_reset_ps != 0 && access_state == 1 && request_edge_ns > placed_reset_armed_ns);
            if (request_edge_ns + placed_reset_ps / 1000.0 < $realtime) begin
                report_error($sformatf("the core reset %0d ps after the request edge is already past", placed_reset_ps));
            end else begin
                #(request_edge_ns + placed_reset_ps / 1000.0 - $realtime);
                $display("%0.3f ns: core reset for %0d cycles, %0.3f ns after the clk_reg edge raising the register request",
                         $realtime, placed_reset_cycles, $realtime - request_edge_ns);
                start_core_reset(placed_reset_cycles);
            end
            placed_reset_ps = 0;
        end
    end

    // Pull the link reset a set time after the clk_link edge of its event
    // The case may give the time from the fall to the next clk_core edge, which it works out from the
    // clock phases below. A run whose clocks differ then fails instead of missing the phases it sweeps.
    initial begin
        realtime core_gap_ns;
        forever begin
            wait (placed_link_ps != 0);
            #(placed_link_edge_ns + placed_link_ps / 1000.0 - $realtime);
            rst_link_n = 1'b0;
            core_gap_ns = core_edge_ns + core_period_ns - $realtime;
            $display("%0.3f ns: link reset %0.3f ns after the clk_link edge and %0.3f ns before the next clk_core edge",
                     $realtime, $realtime - placed_link_edge_ns, core_gap_ns);
            if (placed_link_core_ps != 0 && (core_gap_ns * 1000.0 < placed_link_core_ps - 2 ||
                                             core_gap_ns * 1000.0 > placed_link_core_ps + 2))
                report_error($sformatf("the link reset falls %0.3f ns before a clk_core edge, the case gives %0.3f ns", core_gap_ns,
                                       placed_link_core_ps / 1000.0));
            placed_link_ps = 0;
        end
    end

    // Clocks with unrelated phases
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 8.51;
        #1.3;
        forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #2.9;
        forever #(link_period_ns / 2.0) clk_link = ~clk_link;
    end

    initial begin
        #7.7;
        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
    end

    // Read the case and release the resets
    initial begin
        string folder;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("error_limit=%d", error_limit))
            error_limit = ERROR_LIMIT;
        folder = {"tests/cases/top/", test_name, "/"};
        $display("top bench: test %s, core period %0.3f ns", test_name, core_period_ns);
        if (test_name == "" || !file_exists({folder, "link.hex"}) || !file_exists({folder, "events.hex"}) ||
            !file_exists({folder, "expect_s0.hex"}) || !file_exists({folder, "expect_s1.hex"}) ||
            !file_exists({folder, "expect_s2.hex"}) || !file_exists({folder, "expect_s3.hex"})) begin
            $display("ERROR: the case files of test '%s' are missing in %s", test_name, folder);
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh({folder, "link.hex"}, link_records);
        $readmemh({folder, "events.hex"}, event_records);
        link_count = case_count("link.hex", LINK_RECORDS, 128'(link_records[0]));
        event_count = case_count("events.hex", EVENT_RECORDS, event_records[0]);
        for (int slice = 0; slice < SLICES; slice++) begin
            $readmemh({folder, $sformatf("expect_s%0d.hex", slice)}, expect_load);
            expected_count[slice] = case_count($sformatf("expect_s%0d.hex", slice), EXPECT_RECORDS - 1, 128'(expect_load[0]));
            for (int index = 1; index <= expected_count[slice]; index++)
                expected[slice][index] = expect_load[index];
        end
        $display("case: %0d link words, %0d events, listed beats %0d %0d %0d %0d", link_count, event_count,
                 expected_count[0], expected_count[1], expected_count[2], expected_count[3]);
        last_event_cycle = (event_count > 0) ? int'(event_records[event_count][127:96]) : 0;
        watchdog_ns = link_period_ns * (link_count + last_event_cycle + WATCHDOG_LINK_CYCLES);

        // Release the resets one domain at a time
        repeat (6) @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b1;
        @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
        @(posedge clk_link);
        #1;
        rst_link_n = 1'b1;
        $display("resets released at %0.3f ns", $realtime);
        running = 1'b1;
    end

    // Link domain
    initial begin
        wait (running);
        forever begin
            @(posedge clk_link);
            link_edge_ns = $realtime;
            #1;
            link_drive();
            link_cycle++;
            if ($realtime > watchdog_ns) begin
                report_error($sformatf("watchdog: no end after %0.0f ns (next event %0d of %0d, register queue %0d)", watchdog_ns,
                                       next_event, event_count, access_queue.size()));
                finish_run("watchdog");
            end
        end
    end

    // Core domain
    initial begin
        forever begin
            @(posedge clk_core);
            core_edge_ns = $realtime;
            if (running)
                core_cycle++;
            core_sample();
            if (quiet_cycles >= QUIET_CYCLES)
                finish_run("drained");
            #1;
            if (running)
                core_drive();
        end
    end

    // Register domain
    initial begin
        forever begin
            @(posedge clk_reg);
            reg_cycle();
            #1;
            if (running)
                reg_drive();
        end
    end

endmodule
