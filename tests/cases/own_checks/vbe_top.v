module vbe_top (core_clk);
  input core_clk;

  vbe_part u_part0 (.core_clk(core_clk));
  vbe_part u_part1 (.core_clk(core_clk));
  vbe_part u_part2 (.core_clk(core_clk));
  vbe_part u_part3 (.core_clk(core_clk));
endmodule
