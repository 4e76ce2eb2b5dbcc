// Head of two chains, chain 1 cut after its first flop
module mla_head (clk, scan_en, scan_in, d, scan_out, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input d;
  output [1:0] scan_out;
  output q;
  wire ck;
  wire q0_0;
  wire q0_1;
  wire q1_0;
  wire q1_1;
  wire loose;
  BUFx4_ASAP7_75t_L ck_root (.A(clk), .Y(ck));
  SDFHx1_ASAP7_75t_L u_r0_0 (.CLK(ck), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_L u_r0_1 (.CLK(ck), .D(q0_0), .SE(scan_en), .SI(q0_0), .QN(q0_1));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(q0_1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_r1_0 (.CLK(ck), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_L u_r1_1 (.CLK(ck), .D(q1_0), .SE(scan_en), .SI(loose), .QN(q1_1));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(q1_1), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L q_buffer (.A(q0_1), .Y(q));
endmodule
