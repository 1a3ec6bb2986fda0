# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
# The chip divides axi_clk from clk and delivers both with aligned rising edges, so the
# AXI clock is a divided copy of clk and the paths between the domains are timed.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# PORT ENVIRONMENT
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# RESETS
# rst_n and axi_rst_n are asynchronous, and each enters a two-flop synchronizer of its own
# domain. The path to the first stage is bounded to 1 ns (a core period in mission mode),
# without clock latency, so that the synchronizer sees a reset within one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
# The synchronizer takes a reset edge at any time, so that path needs no hold check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# SAMPLE INTERFACE
set_input_delay {*}$core -max 400 [get_ports {din_valid din_i[*] din_q[*]}]
set_input_delay {*}$core -min 0 [get_ports {din_valid din_i[*] din_q[*]}]
set_output_delay {*}$core -max 450 [get_ports {dout_valid dout_i[*] dout_q[*]}]
set_output_delay {*}$core -min 0 [get_ports {dout_valid dout_i[*] dout_q[*]}]

# FRAME TIMER
set_input_delay {*}$core -max 500 [get_ports {frame_swap frame_pa_state[*]}]
set_input_delay {*}$core -min 0 [get_ports {frame_swap frame_pa_state[*]}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# SCAN
# Chains 0 to 26 shift on clk and chain 27 on axi_clk. Scan inputs take the budget of
# frame_*, scan outputs that of dout_*, and chain 27 that of the AXI ports.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max 1000 [get_ports {scan_in[27]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$axi -max 1000 [get_ports {scan_out[27]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[27]}]
