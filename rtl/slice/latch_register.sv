// Latch register behind a clock gate
module latch_register #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gated_clk;

    // Open the latches in the high phase after the write cycle
    // d must hold through that phase, so it comes from a latch that closes
    // at the rising edge. The latches are not scanned, so test_mode does not
    // open the gate.
    clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .test_mode (1'b0),
        .gated_clk (gated_clk)
    );

    always_latch begin
        if (gated_clk) begin
            q <= d;
        end
    end

endmodule
