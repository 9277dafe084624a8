// Latch register behind clock gates
module latch_register #(
    parameter int WIDTH = 128,
    parameter int GROUP = 8
) (
    input  logic             clk,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // Open the latches in the high phase after the write cycle
    // d must hold through that phase, so it comes from a latch that closes
    // at the rising edge. Each gate serves GROUP latches of neighbouring bits,
    // which placement keeps together, so that no gated net spans the whole
    // store. The latches are not scanned, so test_mode does not open the gates.
    for (genvar g = 0; g < WIDTH / GROUP; g++) begin : g_group
        logic gated_clk;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (enable),
            .test_mode (1'b0),
            .gated_clk (gated_clk)
        );

        always_latch begin
            if (gated_clk) begin
                q[g*GROUP +: GROUP] <= d[g*GROUP +: GROUP];
            end
        end
    end

endmodule
