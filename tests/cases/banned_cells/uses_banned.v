// Two kept cells, one fractional drive and one AND-OR cell with a group of three
module sample (a, b, c, d, y, z);
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI21xp33_ASAP7_75t_L u_aoi (.A1(n1), .A2(c), .B(d), .Y(n2));
  AO31x2_ASAP7_75t_SL u_ao31 (.A1(a), .A2(b), .A3(c), .B(n2), .Y(y));
  INVx1_ASAP7_75t_R u_inv (.A(n2), .Y(z));
endmodule
