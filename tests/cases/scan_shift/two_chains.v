// Two stitched chains: three flops on clk_core behind a clock gate, two on clk_ring
module smmu_write (clk_core, clk_ring, rst_core_n, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
  input clk_core;
  input clk_ring;
  input rst_core_n;
  input test_mode;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire enable;
  wire scan_in_0;
  wire core_q0;
  wire core_q1;
  wire core_q2;
  wire core_d1;
  wire ring_q0;
  wire ring_q1;

  AND2x2_ASAP7_75t_R u_enable (.A(rst_core_n), .B(data_in), .Y(enable));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL u_scan_in_0 (.A(scan_in[0]), .Y(scan_in_0));

  SDFHx1_ASAP7_75t_R core_reg_0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in_0), .QN(core_q0));
  XOR2x2_ASAP7_75t_L u_mix (.A(core_q0), .B(data_in), .Y(core_d1));
  SDFHx1_ASAP7_75t_R core_reg_1 (.CLK(gated_clk), .D(core_d1), .SE(scan_en), .SI(core_q0), .QN(core_q1));
  SDFHx2_ASAP7_75t_L core_reg_2 (.CLK(gated_clk), .D(core_q1), .SE(scan_en), .SI(core_q1), .QN(core_q2));
  BUFx3_ASAP7_75t_SL u_scan_out_0 (.A(core_q2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_SL ring_reg_0 (.CLK(clk_ring), .D(core_q2), .SE(scan_en), .SI(scan_in[1]), .QN(ring_q0));
  SDFHx1_ASAP7_75t_SL ring_reg_1 (.CLK(clk_ring), .D(ring_q0), .SE(scan_en), .SI(ring_q0), .QN(ring_q1));
  BUFx3_ASAP7_75t_SL u_scan_out_1 (.A(ring_q1), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_data_out (.A(ring_q1), .Y(data_out));
endmodule
