// Input of the load check (tests/netlist/cases.sh): place1 drives a net
// with no load, as the placement buffers left by scan stitching did, and
// clkload1 has a dummy load's name but sits on a data net. Both must fail.
module winchcombe (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire q;
  wire clknet_0_clk;

  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  INVx2_ASAP7_75t_L clkload0 (.A(clknet_0_clk));
  BUFx2_ASAP7_75t_L buf1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L place1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L clkload1 (.A(n1));
  DFFHQNx1_ASAP7_75t_L reg1 (.CLK(clknet_0_clk), .D(n1), .QN(q));
  INVx1_ASAP7_75t_L inv1 (.A(q), .Y(y));
endmodule
