# PORT SKEW BETWEEN CLK AND AXI_CLK
# The chip may deliver the rising edge of axi_clk up to 25 ps before or after that of clk at
# our ports, at every corner. Shift mode takes the same chip clock tree, so the skew holds in
# both modes. On the paths between the two clocks it adds to the uncertainty of both checks,
# so that setup and hold each see the worse sign. It is not a source latency on axi_clk:
# sign-off refuses one on the generated clock, and a range there would also spread axi_clk
# against its own AXI ports, whose master runs on axi_clk.
set port_skew 25
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {30 + $port_skew}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $port_skew}]
}
