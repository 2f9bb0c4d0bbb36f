// A small chain for the chain-order step: six scan flops on one clock,
// stitched in name order, whose last flop's QN reaches the chain's port
// through two buffers, the first of which also feeds logic (as a repair
// buffer on a flop's output does), and whose scan_in meets the first
// flop's scan input with no buffer between.
module chain (clk, scan_en, scan_in, d, scan_out, y);
  input        clk;
  input        scan_en;
  input  [0:0] scan_in;
  input  [5:0] d;
  output [0:0] scan_out;
  output       y;
  wire   [5:0] qn;
  wire         tail_a;
  wire         tail_b;

  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(qn[1]), .QN(qn[2]));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(qn[2]), .QN(qn[3]));
  SDFHx1_ASAP7_75t_L f4 (.CLK(clk), .D(d[4]), .SE(scan_en), .SI(qn[3]), .QN(qn[4]));
  SDFHx1_ASAP7_75t_L f5 (.CLK(clk), .D(d[5]), .SE(scan_en), .SI(qn[4]), .QN(qn[5]));
  BUFx2_ASAP7_75t_R  b_repair (.A(qn[5]), .Y(tail_a));
  BUFx2_ASAP7_75t_R  b_wire (.A(tail_a), .Y(tail_b));
  BUFx2_ASAP7_75t_R  b_out (.A(tail_b), .Y(scan_out[0]));
  INVx2_ASAP7_75t_R  g_logic (.A(tail_a), .Y(y));
endmodule
