// Three of ten standard cells in SLVT (30%), a macro and two taps that do not count
module leaf (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_SL u_buf (.A(a), .Y(y));
endmodule

module sample (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire [63:0] read_data;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L u_and (.A(n2), .B(a), .Y(n3));
  OR2x2_ASAP7_75t_L u_or (.A(n3), .B(b), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \state_reg[0] (.CLK(clk), .D(n4), .QN(n5));
  leaf u_leaf_0 (.a(n5), .y(y));
  leaf u_leaf_1 (.a(n1), .y(z));
  TIELOx1_ASAP7_75t_R u_tie ();
  BUFx2_ASAP7_75t_SL u_spare ();
  XOR2x2_ASAP7_75t_R u_xor (.A(a), .B(n2), .Y());
  fakeram_256x64 u_macro (.clk(clk), .ce_in(a), .we_in(b), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_data));
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
endmodule
