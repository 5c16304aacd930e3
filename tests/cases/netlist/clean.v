// Input of the load check (tests/netlist/cases.sh): every cell drives a
// load or a port, and clkload0 is a clock-tree dummy load on a clknet_ net.
module winchcombe (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire q;
  wire clknet_0_clk;

  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  INVx2_ASAP7_75t_L clkload0 (.A(clknet_0_clk));
  BUFx2_ASAP7_75t_L buf1 (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L reg1 (.CLK(clknet_0_clk), .D(n1), .QN(q));
  INVx1_ASAP7_75t_L inv1 (.A(q), .Y(y));
endmodule
