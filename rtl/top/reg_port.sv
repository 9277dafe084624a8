// Register port
module reg_port (
    input  logic        clk_reg,
    input  logic        reg_rst_n,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        rst_core_n,
    input  logic        test_mode,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] access_read_data
);

    logic        request_in;
    logic        pending;
    logic        acked;
    logic        returning;
    logic        request_level;
    logic        response_sync;
    logic        core_copy_rst_n;
    logic [40:0] request_hold;
    logic        hold_clock;
    logic        start;
    logic        rdata_enable;
    logic        rdata_clock;

    logic        request_sync;
    logic        response;
    logic        access_start;
    logic        capture_clock;
    logic [31:0] read_hold;
    logic        read_clock;

    // Register the request at the pin
    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_in <= 1'b0;
        end else begin
            request_in <= reg_req;
        end
    end

    // Hold the request fields for the core
    assign start = request_in && !pending && !returning;

    clock_gate u_hold_gate (
        .clk       (clk_reg),
        .enable    (start),
        .test_mode (test_mode),
        .gated_clk (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        request_hold <= {reg_write, reg_addr, reg_wdata};
    end

    // Synchronize the core's response
    // The synchronizer stays out of the register reset, so that after a
    // register reset the port sees a response that the core still holds and
    // waits for it to drop.
    bit_sync u_response_sync (
        .clk   (clk_reg),
        .rst_n (1'b1),
        .d     (response),
        .q     (response_sync)
    );

    // Copy the core domain's reset state
    reset_sync u_core_copy (
        .clk       (clk_reg),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_copy_rst_n)
    );

    // Port handshake
    // A response that the core raised just before its own reset can still
    // cross after that reset has begun, so acked is set only while the copy
    // of the core reset is released. The copy is released two register
    // cycles after rst_core_n rises, later than the core domain itself.
    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            pending <= 1'b0;
            acked <= 1'b0;
            returning <= 1'b1;
            request_level <= 1'b0;
        end else begin
            if (start) begin
                pending <= 1'b1;
                request_level <= 1'b1;
            end
            if (pending && !acked && response_sync && core_copy_rst_n) begin
                acked <= 1'b1;
                request_level <= 1'b0;
            end
            if (pending && acked && !request_in) begin
                pending <= 1'b0;
                acked <= 1'b0;
                returning <= 1'b1;
            end
            if (returning && !response_sync) begin
                returning <= 1'b0;
            end
        end
    end

    // Drive reg_ack from a flop so that it cannot glitch
    assign reg_ack = acked;

    // Follow the core's held word until the response arrives
    // The core writes the word at the edge that raises its response, so the
    // word has been stable for a register cycle when the synchronized
    // response rises. The edge at which it rises takes the last word, at
    // least one edge before acked rises, and reg_rdata holds while acked is
    // high.
    assign rdata_enable = !reg_rst_n || (pending && !acked && !response_sync);

    clock_gate u_rdata_gate (
        .clk       (clk_reg),
        .enable    (rdata_enable),
        .test_mode (test_mode),
        .gated_clk (rdata_clock)
    );

    always_ff @(posedge rdata_clock or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_rdata <= '0;
        end else begin
            reg_rdata <= read_hold;
        end
    end

    // Core side, capture the request and answer one cycle later
    bit_sync u_request_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (request_level),
        .q     (request_sync)
    );

    assign access_start = request_sync && !response && !access_valid;

    clock_gate u_capture_gate (
        .clk       (clk_core),
        .enable    (access_start),
        .test_mode (test_mode),
        .gated_clk (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        {access_write, access_address, access_write_data} <= request_hold;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_valid <= 1'b0;
            response <= 1'b0;
        end else begin
            access_valid <= access_start;
            if (access_valid) begin
                response <= 1'b1;
            end else if (!request_sync) begin
                response <= 1'b0;
            end
        end
    end

    clock_gate u_read_gate (
        .clk       (clk_core),
        .enable    (access_valid),
        .test_mode (test_mode),
        .gated_clk (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_hold <= access_read_data;
    end

endmodule
