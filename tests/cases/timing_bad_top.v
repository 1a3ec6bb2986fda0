module dpd_top (clk, rst_n, axi_clk, axi_rst_n, din_valid, din_i, din_q, dout_valid, dout_i, dout_q,
    frame_swap, frame_pa_state, s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb,
    s_axi_wvalid, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid,
    s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input axi_clk;
 input axi_rst_n;
 input din_valid;
 input [15:0] din_i;
 input [15:0] din_q;
 output dout_valid;
 output [15:0] dout_i;
 output [15:0] dout_q;
 input frame_swap;
 input [2:0] frame_pa_state;
 input [7:0] s_axi_awaddr;
 input s_axi_awvalid;
 output s_axi_awready;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 input s_axi_wvalid;
 output s_axi_wready;
 output [1:0] s_axi_bresp;
 output s_axi_bvalid;
 input s_axi_bready;
 input [7:0] s_axi_araddr;
 input s_axi_arvalid;
 output s_axi_arready;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 output s_axi_rvalid;
 input s_axi_rready;
 input scan_en;
 input [27:0] scan_in;
 output [27:0] scan_out;

 wire din_held;
 wire axi_held;
 wire core_clock_1;
 wire core_clock_2;
 wire core_clock_3;
 wire core_clock_4;
 wire core_held;

 // No register drives dout, and the core flop that takes AXI data sits four buffers down the clock.
 DFFHQNx1_ASAP7_75t_R din_reg (.CLK(clk), .D(din_valid), .QN(din_held));
 DFFHQNx1_ASAP7_75t_R axi_reg (.CLK(axi_clk), .D(s_axi_awvalid), .QN(axi_held));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(axi_clk), .D(axi_held), .QN(s_axi_awready));
 BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk), .Y(core_clock_1));
 BUFx2_ASAP7_75t_R clock_buffer_2 (.A(core_clock_1), .Y(core_clock_2));
 BUFx2_ASAP7_75t_R clock_buffer_3 (.A(core_clock_2), .Y(core_clock_3));
 BUFx2_ASAP7_75t_R clock_buffer_4 (.A(core_clock_3), .Y(core_clock_4));
 DFFHQNx1_ASAP7_75t_R core_reg (.CLK(core_clock_4), .D(axi_held), .QN(core_held));
 DFFHQNx1_ASAP7_75t_R back_reg (.CLK(axi_clk), .D(core_held), .QN(s_axi_wready));
 TIELOx1_ASAP7_75t_R dout_tie (.L(dout_valid));
endmodule
