module dpd_partition (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a1;
 wire a2;
 wire b1;

 // Chain 0 is whole, but its middle flop has its scan enable tied low.
 SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a1));
 SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk), .D(rst_n), .SE(1'b0), .SI(a1), .QN(a2));
 SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(a2), .QN(scan_out[0]));

 // Chain 1 stops after its first flop.
 SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
 SDFHx1_ASAP7_75t_R b1_reg (.CLK(clk), .D(b1), .SE(scan_en), .SI(1'b0), .QN(scan_out[1]));
endmodule
