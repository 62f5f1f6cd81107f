module sfa(clk);
  input clk;
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk));
endmodule
