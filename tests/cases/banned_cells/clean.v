// Only cells of the restricted library, a macro and a kept submodule
module leaf (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_SL u_buf (.A(a), .Y(y));
endmodule

module sample (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  AO22x1_ASAP7_75t_R u_ao22 (.A1(a), .A2(b), .B1(a), .B2(clk), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \state_reg[0] (.CLK(clk), .D(n1), .QN(n2));
  leaf u_leaf (.a(n2), .y(y));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
