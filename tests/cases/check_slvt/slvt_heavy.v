// Hand-written netlist, four of its eight standard cells SLVT
module slvt_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7;
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
  INVx2_ASAP7_75t_SL g4 (.A(n3), .Y(n4));
  NAND2xp5_ASAP7_75t_L g5 (.A(n4), .B(b), .Y(n5));
  INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R g7 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n7), .QN(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  fakeram_256x64 u_ram ();
endmodule
