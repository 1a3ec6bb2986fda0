# One port budget comes from a figure of one corner, and the case analysis has no reason.
# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
set_case_analysis 0 [get_ports scan_en]

# PINS
set data_inputs [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay -clock clk -max [expr {600 + [mean_clock_arrival clk]}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
