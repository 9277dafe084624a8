// Latch register on the low clock phase
module latch_register #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic clk_n;
    logic gated_clk;

    // Invert the clock at the entry
    // Each entry has its own inverter, so that the clock tree reaches the
    // latches through the same number of levels as a gated register.
    clock_invert u_clk_n (
        .clk   (clk),
        .clk_n (clk_n)
    );

    // Open the latches in the low phase of the write cycle
    // The gate takes the inverted clock, so it samples the enable while the
    // clock is high, and the latches close on the next rising edge, when d
    // changes. The latches are not scanned, so test_mode leaves the gate to
    // the enable and the entries keep their words in scan capture.
    clock_gate u_gate (
        .clk       (clk_n),
        .enable    (enable),
        .test_mode (1'b0),
        .gated_clk (gated_clk)
    );

    always_latch begin
        if (gated_clk) begin
            q = d;
        end
    end

endmodule
