// Framer and frame check
module frame_crc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        locked,
    input  logic        word_valid,
    input  logic [63:0] word_data,
    output logic        write_header,
    output logic        write_payload,
    output logic        payload_odd,
    output logic        payload_last,
    output logic [63:0] write_word,
    output logic        frame_pass,
    output logic        frame_drop,
    output logic        crc_fail,
    output logic        header_fail,
    output logic        stray_word
);

    localparam logic [15:0] SYNC = 16'hB5E3;
    localparam logic [31:0] FRAME_POLY = 32'hEDB88320;
    localparam logic [7:0] HEADER_POLY = 8'h07;

    // Dependence of each CRC-32 bit, after one 64-bit word, on {word, crc}.
    // Every bit is then a flat parity, which maps to a balanced XOR tree.
    function automatic logic [32*96-1:0] frame_masks();
        logic [31:0][95:0] state;
        logic [95:0]       feedback;
        for (int j = 0; j < 32; j++) begin
            state[j] = 96'd1 << j;
        end
        for (int i = 0; i < 64; i++) begin
            feedback = state[0] ^ (96'd1 << (32 + i));
            for (int j = 0; j < 31; j++) begin
                state[j] = state[j+1] ^ (FRAME_POLY[j] ? feedback : 96'd0);
            end
            state[31] = FRAME_POLY[31] ? feedback : 96'd0;
        end
        return state;
    endfunction

    // Dependence of each CRC-8 bit on header bits 63:8, bit 63 first
    function automatic logic [8*56-1:0] header_masks();
        logic [7:0][55:0] state;
        logic [55:0]      feedback;
        state = '0;
        for (int i = 55; i >= 0; i--) begin
            feedback = state[7] ^ (56'd1 << i);
            for (int j = 7; j > 0; j--) begin
                state[j] = state[j-1] ^ (HEADER_POLY[j] ? feedback : 56'd0);
            end
            state[0] = HEADER_POLY[0] ? feedback : 56'd0;
        end
        return state;
    endfunction

    localparam logic [32*96-1:0] FRAME_MASKS = frame_masks();
    localparam logic [8*56-1:0] HEADER_MASKS = header_masks();

    typedef enum logic [1:0] {
        HUNT,
        STEP,
        PAYLOAD,
        TRAILER
    } framer_state_t;

    logic [7:0]  header_crc;
    logic [6:0]  sample_count;
    logic [9:0]  first_depth;
    logic [10:0] end_depth;
    logic [4:0]  payload_words;
    logic [31:0] word_term;

    logic        checked_locked;
    logic        checked_valid;
    logic [63:0] checked_word;
    logic        checked_header;
    logic        checked_idle;
    logic [31:0] checked_term;

    framer_state_t state;
    logic [4:0]    remaining;
    logic          odd_next;
    logic [31:0]   crc;
    logic [31:0]   crc_term;
    logic [31:0]   start_term;
    logic          in_frame;
    logic          trailer_ok;

    // Check the word as a header and take its CRC-32 term
    for (genvar j = 0; j < 8; j++) begin : g_header_crc
        assign header_crc[j] = ^(word_data[63:8] & HEADER_MASKS[56*j +: 56]);
    end

    for (genvar j = 0; j < 32; j++) begin : g_word_term
        assign word_term[j] = ^(word_data & FRAME_MASKS[96*j+32 +: 64]);
    end

    assign sample_count = word_data[23:17];
    assign first_depth = word_data[33:24];
    assign payload_words = word_data[12:8];
    assign end_depth = {1'b0, first_depth} + {4'd0, sample_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checked_locked <= 1'b0;
            checked_valid <= 1'b0;
        end else begin
            checked_locked <= locked;
            checked_valid <= word_valid;
        end
    end

    always_ff @(posedge clk) begin
        checked_word <= word_data;
        checked_term <= word_term;
        checked_idle <= word_data == 64'd0;
        checked_header <= word_data[63:48] == SYNC
                       && header_crc == word_data[7:0]
                       && sample_count[1:0] == 2'b00
                       && sample_count != 7'd0
                       && sample_count <= 7'd64
                       && first_depth[1:0] == 2'b00
                       && end_depth <= 11'd1024
                       && payload_words != 5'd0
                       && payload_words <= 5'd20;
    end

    // Run the CRC over header and payload
    for (genvar j = 0; j < 32; j++) begin : g_crc_term
        assign crc_term[j] = ^(crc & FRAME_MASKS[96*j +: 32]);
        assign start_term[j] = ^FRAME_MASKS[96*j +: 32];
    end

    assign in_frame = state == PAYLOAD || state == TRAILER;
    assign trailer_ok = ~crc == checked_word[31:0];

    always_ff @(posedge clk) begin
        if (checked_valid && state == PAYLOAD) begin
            crc <= crc_term ^ checked_term;
        end else if (checked_valid && state != TRAILER) begin
            crc <= start_term ^ checked_term;
        end
    end

    always_ff @(posedge clk) begin
        write_word <= checked_word;
    end

    // Framer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            remaining <= '0;
            odd_next <= 1'b0;
            write_header <= 1'b0;
            write_payload <= 1'b0;
            payload_odd <= 1'b0;
            payload_last <= 1'b0;
            frame_pass <= 1'b0;
            frame_drop <= 1'b0;
            crc_fail <= 1'b0;
            header_fail <= 1'b0;
            stray_word <= 1'b0;
        end else begin
            write_header <= 1'b0;
            write_payload <= 1'b0;
            payload_odd <= 1'b0;
            payload_last <= 1'b0;
            frame_pass <= 1'b0;
            frame_drop <= 1'b0;
            crc_fail <= 1'b0;
            header_fail <= 1'b0;
            stray_word <= 1'b0;
            if (!checked_locked) begin
                frame_drop <= in_frame;
                state <= HUNT;
            end else if (checked_valid) begin
                case (state)
                    HUNT, STEP: begin
                        if (checked_header) begin
                            write_header <= 1'b1;
                            remaining <= checked_word[12:8];
                            odd_next <= 1'b0;
                            state <= PAYLOAD;
                        end else if (!checked_idle) begin
                            header_fail <= state == STEP;
                            stray_word <= 1'b1;
                            state <= HUNT;
                        end
                    end
                    PAYLOAD: begin
                        write_payload <= 1'b1;
                        payload_odd <= odd_next;
                        payload_last <= remaining == 5'd1;
                        odd_next <= !odd_next;
                        remaining <= remaining - 5'd1;
                        if (remaining == 5'd1) begin
                            state <= TRAILER;
                        end
                    end
                    default: begin
                        if (trailer_ok) begin
                            frame_pass <= 1'b1;
                            state <= STEP;
                        end else begin
                            crc_fail <= 1'b1;
                            frame_drop <= 1'b1;
                            state <= HUNT;
                        end
                    end
                endcase
            end
        end
    end

endmodule
