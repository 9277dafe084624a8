// Register file
module reg_file (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         access_valid,
    input  logic         access_write,
    input  logic [7:0]   access_address,
    input  logic [31:0]  access_write_data,
    output logic [31:0]  access_read_data,
    input  logic         status_lock,
    input  logic         status_bist_running,
    input  logic         status_bist_done,
    input  logic         status_bist_fail,
    input  logic [15:0]  bist_fail_bits,
    input  logic         event_crc_fail,
    input  logic         event_header_fail,
    input  logic         event_fifo_overflow,
    input  logic         event_lock_loss,
    input  logic         event_queue_drop,
    input  logic         event_bist_drop,
    input  logic         event_continuity,
    input  logic [3:0]   event_suppressed,
    input  logic         event_frame,
    output logic [10:0]  line_depth,
    output logic [159:0] channel_map
);

    localparam logic [31:0] IDENTIFICATION = 32'h4443_4D50;
    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_STATUS = 8'h01;
    localparam logic [7:0] ADDRESS_LINE_DEPTH = 8'h02;
    localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h03;
    localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;
    localparam logic [7:0] ADDRESS_MAP = 8'h20;
    localparam int COUNTERS = 9;

    logic                      write_strobe;
    logic [COUNTERS-1:0]       counter_clear;
    logic [COUNTERS-1:0][2:0]  counter_step;
    logic [COUNTERS-1:0][15:0] counter_value;
    logic                      depth_clock;
    logic                      depth_write;
    logic                      depth_usable;
    logic                      depth_refused;

    assign write_strobe = access_valid && access_write;

    // Line depth
    // Only a depth that the slices can use is stored: a multiple of 4 from 4
    // to 1,024. Any other write leaves LINE_DEPTH as it is and sets
    // STATUS.DEPTH_REFUSED, which the next stored depth clears.
    assign depth_write = write_strobe && access_address == ADDRESS_LINE_DEPTH;
    assign depth_usable = access_write_data[1:0] == 2'b00 && access_write_data[10:2] != 9'd0
                          && (!access_write_data[10] || access_write_data[9:0] == 10'd0);

    // Every gated register with a reset keeps its gate open during reset, so
    // the reset value is also taken at a clock edge. A simulator that starts
    // with the reset already low sees no falling edge to act on.
    clock_gate u_depth_gate (
        .clk       (clk),
        .enable    (!rst_n || (depth_write && depth_usable)),
        .test_mode (test_mode),
        .gated_clk (depth_clock)
    );

    always_ff @(posedge depth_clock or negedge rst_n) begin
        if (!rst_n) begin
            line_depth <= 11'd1024;
        end else begin
            line_depth <= access_write_data[10:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            depth_refused <= 1'b0;
        end else if (depth_write) begin
            depth_refused <= !depth_usable;
        end
    end

    // Channel map, slice c mod 4 and local channel c div 4 at reset
    for (genvar c = 0; c < 32; c++) begin : g_map
        localparam logic [4:0] MAP_RESET = 5'(((c % 4) << 3) | (c / 4));
        logic       map_enable;
        logic       map_clock;
        logic [4:0] map_value;

        assign map_enable = !rst_n || (write_strobe && access_address == ADDRESS_MAP + 8'(c));

        clock_gate u_gate (
            .clk       (clk),
            .enable    (map_enable),
            .test_mode (test_mode),
            .gated_clk (map_clock)
        );

        always_ff @(posedge map_clock or negedge rst_n) begin
            if (!rst_n) begin
                map_value <= MAP_RESET;
            end else begin
                map_value <= access_write_data[4:0];
            end
        end

        assign channel_map[5*c +: 5] = map_value;
    end

    // Error and traffic counters, in address order
    assign counter_step[0] = 3'(event_crc_fail);
    assign counter_step[1] = 3'(event_header_fail);
    assign counter_step[2] = 3'(event_fifo_overflow);
    assign counter_step[3] = 3'(event_lock_loss);
    assign counter_step[4] = 3'(event_queue_drop);
    assign counter_step[5] = 3'(event_bist_drop);
    assign counter_step[6] = 3'(event_continuity);
    assign counter_step[7] = 3'(event_suppressed[0]) + 3'(event_suppressed[1]) + 3'(event_suppressed[2]) + 3'(event_suppressed[3]);
    assign counter_step[8] = 3'(event_frame);

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        assign counter_clear[i] = write_strobe && access_address == ADDRESS_COUNTERS + 8'(i);

        event_counter #(
            .STEP_WIDTH (3)
        ) u_counter (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .step      (counter_step[i]),
            .clear     (counter_clear[i]),
            .count     (counter_value[i])
        );
    end

    // Read
    always_comb begin
        access_read_data = 32'd0;
        if (access_address == ADDRESS_ID) begin
            access_read_data = IDENTIFICATION;
        end else if (access_address == ADDRESS_STATUS) begin
            access_read_data[4:0] = {depth_refused, status_bist_fail, status_bist_done, status_bist_running, status_lock};
        end else if (access_address == ADDRESS_LINE_DEPTH) begin
            access_read_data[10:0] = line_depth;
        end else if (access_address == ADDRESS_BIST_FAIL) begin
            access_read_data[15:0] = bist_fail_bits;
        end else if (access_address >= ADDRESS_COUNTERS && access_address < ADDRESS_COUNTERS + 8'(COUNTERS)) begin
            access_read_data[15:0] = counter_value[access_address[3:0]];
        end else if (access_address[7:5] == ADDRESS_MAP[7:5]) begin
            access_read_data[4:0] = channel_map[5*access_address[4:0] +: 5];
        end
    end

endmodule
