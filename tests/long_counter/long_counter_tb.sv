// FIFO_OVERFLOW saturation run
`timescale 1ns/1ps

module long_counter_tb;

    localparam real LINK_NS = 8.0;
    localparam real REG_NS = 40.0;
    localparam logic [15:0] MARKER = 16'hC3A5;
    localparam int MARKER_PERIOD = 2048;
    localparam logic [7:0] FIFO_OVERFLOW = 8'h12;
    localparam int READ_GAP_REG_CYCLES = 2000;
    localparam int NEAR_GAP_REG_CYCLES = 100;
    localparam logic [15:0] NEAR_COUNT = 16'hF000;
    localparam int SATURATED_READS = 16;
    localparam int ACK_LIMIT = 50;

    // The core clock runs slower than the link, so that the link FIFO fills
    // and most frames overflow. It stays faster than one frame of three words,
    // so that the event synchronizer sees every overflow.
    real core_ns = 20.0;
    real limit_ms = 8.0;

    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_link_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic [63:0] link_data = '0;
    logic link_valid = 1'b0;
    logic reg_req = 1'b0;
    logic [7:0] reg_addr = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic [3:0] bf_valid;
    logic [63:0] bf_sample0;
    logic [63:0] bf_sample1;
    logic [11:0] bf_channel;
    logic [39:0] bf_depth;
    logic [15:0] test_scan_out;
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
        .bf_ready        (4'hF),
        .bf_sample0      (bf_sample0),
        .bf_sample1      (bf_sample1),
        .bf_channel      (bf_channel),
        .bf_depth        (bf_depth),
        .clk_reg         (clk_reg),
        .rst_reg_n       (rst_reg_n),
        .reg_req         (reg_req),
        .reg_write       (1'b0),
        .reg_addr        (reg_addr),
        .reg_wdata       (32'd0),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .test_mode       (1'b0),
        .test_scan_en    (1'b0),
        .test_scan_in    (16'd0),
        .test_scan_out   (test_scan_out),
        .test_mbist_en   (1'b0),
        .test_mbist_done (test_mbist_done),
        .test_mbist_fail (test_mbist_fail)
    );

    logic [63:0] frame_load [0:3];
    logic [63:0] frame [3];
    int link_word = 0;
    int errors = 0;

    // Clocks
    initial begin
        void'($value$plusargs("core_ns=%f", core_ns));
        #1.3;
        forever #(core_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #2.9;
        forever #(LINK_NS / 2.0) clk_link = ~clk_link;
    end

    initial begin
        #7.7;
        forever #(REG_NS / 2.0) clk_reg = ~clk_reg;
    end

    // Lane stream: the marker on all lanes, then the frame over and over
    // A marker period holds 2,047 data words, which are 682 frames and one
    // idle word, so every period is the same.
    function automatic logic [63:0] stream_word(int index);
        int position = index % MARKER_PERIOD;
        if (position == 0)
            return {4{MARKER}};
        if (position == MARKER_PERIOD - 1)
            return 64'd0;
        return frame[(position - 1) % 3];
    endfunction

    initial begin
        wait (rst_link_n);
        forever begin
            @(posedge clk_link);
            #1;
            link_valid = 1'b1;
            link_data = stream_word(link_word);
            link_word++;
        end
    end

    // Read one register through the four-phase handshake
    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        int wait_cycles = 0;
        @(posedge clk_reg);
        #1;
        reg_addr = address;
        reg_req = 1'b1;
        while (reg_ack !== 1'b1) begin
            @(posedge clk_reg);
            wait_cycles++;
            if (wait_cycles > ACK_LIMIT) begin
                $display("ERROR: no reg_ack within %0d register cycles", ACK_LIMIT);
                $display("BENCH FAIL");
                $finish;
            end
        end
        value = reg_rdata;
        #1;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0)
            @(posedge clk_reg);
    endtask

    // Release the resets, then read FIFO_OVERFLOW until it saturates
    initial begin
        logic [31:0] value;
        logic [15:0] count_before = 16'd0;
        int saturated = 0;
        int reads = 0;
        void'($value$plusargs("limit_ms=%f", limit_ms));
        $readmemh("tests/cases/long_counter/frame.hex", frame_load);
        if (frame_load[0] !== 64'd3) begin
            $display("ERROR: tests/cases/long_counter/frame.hex does not hold three words");
            $display("BENCH FAIL");
            $finish;
        end
        for (int index = 0; index < 3; index++)
            frame[index] = frame_load[index + 1];
        $display("long_counter: core period %0.2f ns, link period %0.2f ns, limit %0.1f ms", core_ns, LINK_NS, limit_ms);
        repeat (6) @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;

        while (saturated < SATURATED_READS) begin
            repeat (count_before >= NEAR_COUNT ? NEAR_GAP_REG_CYCLES : READ_GAP_REG_CYCLES) @(posedge clk_reg);
            read_register(FIFO_OVERFLOW, value);
            reads++;
            if (value[31:16] !== 16'd0 || $isunknown(value)) begin
                $display("ERROR: FIFO_OVERFLOW read %08h", value);
                errors++;
            end else if (value[15:0] < count_before) begin
                $display("ERROR: FIFO_OVERFLOW fell from %04h to %04h", count_before, value[15:0]);
                errors++;
            end else if (saturated > 0 && value[15:0] != 16'hFFFF) begin
                $display("ERROR: FIFO_OVERFLOW left 0xFFFF for %04h", value[15:0]);
                errors++;
            end
            if (value[15:0] == 16'hFFFF)
                saturated++;
            if (reads % 4 == 0 || value[15:0] >= NEAR_COUNT)
                $display("%0.3f ms: FIFO_OVERFLOW %04h after %0d link words", $realtime / 1.0e6, value[15:0], link_word);
            count_before = value[15:0];
            if (errors > 0 || $realtime > limit_ms * 1.0e6)
                break;
        end

        if (errors == 0 && saturated < SATURATED_READS) begin
            $display("ERROR: FIFO_OVERFLOW did not hold 0xFFFF within %0.1f ms", limit_ms);
            errors++;
        end
        if (errors == 0) begin
            $display("FIFO_OVERFLOW held 0xFFFF over %0d reads", SATURATED_READS);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
