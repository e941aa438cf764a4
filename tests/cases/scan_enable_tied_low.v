// two chains of SDFH flops; the second flop of chain 0 has its scan enable tied low,
// so it loads its data input during shift and chain 0 never passes the pattern
module scan_fault (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;

 SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
 SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(a0_qn), .QN(a1_qn));
 SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
 INVx2_ASAP7_75t_R a_invert (.A(a2_qn), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L b0 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
 SDFHx1_ASAP7_75t_SL b1 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
 BUFx2_ASAP7_75t_R b_out (.A(b1_qn), .Y(scan_out[1]));
endmodule
