// Port register for the hand-off SDC test
module port_register (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire q_reg;

  sg13g2_dfrbpq_1 flop (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q_reg));
  sg13g2_buf_1 driver (.A(q_reg), .X(q));
endmodule
