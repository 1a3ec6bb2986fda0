# HOLD ACROSS THE CLOCKS IN THE TREE AND ROUTING STAGES
# Before the detailed route the estimates price the clk trunk to the SW pocket up to 80 ps long,
# so the crossing between clk and axi_clk reads hold misses that extraction does not show, and
# the tree builder delays axi_clk against them. These stages leave the crossing's hold alone.
# The ECO balances the two trees and repairs that hold with the port skew on extracted wires,
# and sign-off times it in full.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
