# INPUT HOLD BUDGETS
# Read after the mode's constraints, in both modes. Each interface's minimum input delay is
# the earliest arrival that the routed top delivers at any of the eight instances, counted
# from the partition's mean register clock arrival, less 5 ps for what moves when the
# partition is laid out again, rounded down to 5 ps. The top's earliest arrivals at FF were
# 37.3 ps (weights), 52.3 ps (samples), 74.8 ps (reset) and 15.5 ps (scan inputs), and FF
# binds at every interface. The maximum delays stay as the mode set them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEIGHT WORD AND ENABLES
set_input_delay {*}$outside -min 30 [get_ports {wgt_we wgt_bank wgt_addr[*] wgt_data[*]}]

# SAMPLES
set_input_delay {*}$outside -min 45 [get_ports {smp_load smp_valid smp_bank smp_set[*] smp_vec[*]}]

# RESET
set_input_delay {*}$outside -min 65 [get_ports rst_n]

# SCAN INPUTS
# Each chain starts straight at a top scan_in port. The scan enable is held by case analysis
# at the top in both modes, so it keeps 0.
set_input_delay {*}$outside -min 10 [get_ports {scan_in[*]}]
