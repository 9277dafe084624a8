// Low-transparent latch cell model
module sg13g2_dllrq_1 (
    output logic Q,
    input  logic D,
    input  logic GATE_N,
    input  logic RESET_B
);

    always_latch begin
        if (!RESET_B)
            Q <= 1'b0;
        else if (!GATE_N)
            Q <= D;
    end

endmodule
