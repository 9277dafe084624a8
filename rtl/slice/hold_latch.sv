// Latch register open in the low clock phase
module hold_latch #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        sg13g2_dllrq_1 u_cell (
            .D       (d[i]),
            .GATE_N  (clk),
            .RESET_B (1'b1),
            .Q       (q[i])
        );
    end

endmodule
