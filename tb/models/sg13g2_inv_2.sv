// Inverter cell model
module sg13g2_inv_2 (
    output logic Y,
    input  logic A
);

    assign Y = !A;

endmodule
