source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 40 [get_ports {wgt_we wgt_bank wgt_addr[*] wgt_data[*]}]
