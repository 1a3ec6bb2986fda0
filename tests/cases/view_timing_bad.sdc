# The setup budget of the sample inputs is left to the sign-off installation's helper.
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
# The chip divides axi_clk from clk and delivers both with aligned rising edges, so the
# AXI clock is a divided copy of clk and the paths between the domains are timed.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The clocks are timed through the routed trees.
set_propagated_clock [all_clocks]

# MODE
# Mission mode holds the scan enable low, so the flops take functional data and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it gets twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256}]

# PORT ENVIRONMENT
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Each port delay is the budget of the committed constraints, which counts from the mean
# clock arrival at the registers, turned into a delay from the clock edge on the final
# layout. The -max delays hold at SS and the -min delays at FF, the corners at which setup
# and hold are signed off. Arrivals at the reference registers, early and late, in ps:
#   clk at SS, u_input_stage.u_cordic.product_high[1]$_DFF_P_/CLK: 303.776, 349.716
#   axi_clk at SS, u_axi_slave.staging[1].data[30]$_SDFFE_PP0P_/CLK: 314.968, 362.057
#   clk at FF, weight_repeat_data[75]$_DFF_P_/CLK: 207.433, 237.643
#   axi_clk at FF, u_axi_slave.staging[6].data[31]$_SDFFE_PP0P_/CLK: 202.928, 232.934

# RESETS
# rst_n and axi_rst_n are asynchronous, and each enters a two-flop synchronizer of its own
# domain. The path to the first stage is bounded to 1 ns (a core period in mission mode),
# without clock latency, so that the synchronizer sees a reset within one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
# The synchronizer takes a reset edge at any time, so that path needs no hold check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# SAMPLE INTERFACE
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports {din_valid din_i[*] din_q[*]}]
set_input_delay -clock clk -min 207.433 [get_ports {din_valid din_i[*] din_q[*]}]
set_output_delay -clock clk -max 146.224 [get_ports {dout_valid dout_i[*] dout_q[*]}]
set_output_delay -clock clk -min -237.643 [get_ports {dout_valid dout_i[*] dout_q[*]}]

# FRAME TIMER
set_input_delay -clock clk -max 849.716 [get_ports {frame_swap frame_pa_state[*]}]
set_input_delay -clock clk -min 207.433 [get_ports {frame_swap frame_pa_state[*]}]

# AXI4-LITE
set_input_delay -clock axi_clk -max 1362.057 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay -clock axi_clk -min 202.928 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_output_delay -clock axi_clk -max 685.032 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay -clock axi_clk -min -232.934 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# SCAN
# Chains 0 to 26 shift on clk and chain 27 on axi_clk. Scan inputs take the budget of
# frame_*, scan outputs that of dout_*, and chain 27 that of the AXI ports.
set_input_delay -clock clk -max 849.716 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26]}]
set_input_delay -clock clk -min 207.433 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26]}]
set_output_delay -clock clk -max 146.224 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26]}]
set_output_delay -clock clk -min -237.643 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26]}]
set_input_delay -clock axi_clk -max 1362.057 [get_ports {scan_in[27]}]
set_input_delay -clock axi_clk -min 202.928 [get_ports {scan_in[27]}]
set_output_delay -clock axi_clk -max 685.032 [get_ports {scan_out[27]}]
set_output_delay -clock axi_clk -min -232.934 [get_ports {scan_out[27]}]
