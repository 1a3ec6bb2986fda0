# INPUT HOLD BUDGETS
# Read after the mode's constraints, in both modes. Each interface's minimum input delay is
# the earliest arrival that the routed top delivers at any of the eight instances, against
# the capture clock as the hold check takes it and counted from the partition's mean register
# clock arrival, less 5 ps for what moves when the partition is laid out again, rounded down
# to 5 ps. The top's earliest arrivals at FF were 37.6 ps (weights), 52.6 ps (samples),
# 80.3 ps (reset) and 6.1 ps (scan inputs), and FF binds at every interface. The maximum
# delays stay as the mode set them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEIGHT WORD AND ENABLES
set_input_delay {*}$outside -min 30 [get_ports {wgt_we wgt_bank wgt_addr[*] wgt_data[*]}]

# SAMPLES
set_input_delay {*}$outside -min 45 [get_ports {smp_load smp_valid smp_bank smp_set[*] smp_vec[*]}]

# RESET
set_input_delay {*}$outside -min 75 [get_ports rst_n]
