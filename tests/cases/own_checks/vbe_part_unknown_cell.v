module vbe_part (core_clk);
  input core_clk;
  wire q;

  DFFHQNx1_ASAP7_75t_L held (.CLK(core_clk), .D(q), .QN(q));
  DFFHQNx9_ASAP7_75t_L unknown (.CLK(core_clk), .D(q), .QN());
endmodule
