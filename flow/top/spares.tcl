# CONSTRAINTS
# Release 2.0 times the port skew of release 1.2 from the first placement on.
set variant_sdc constraints/dpd_top.port_skew.sdc
lappend sdc_files $variant_sdc

# RELEASED FLOORPLAN
# Every signal pin stands where the released top has it, so the chip's routing stands too.
set released_def build/dpd_top/final.def

# SPARE CELLS
set spare_groups 12
set spare_mix {
    inv INVx2_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 1
    bufx4 BUFx4_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_seeds {u_input_stage.* u_loader.* u_axi_slave.* u_merge.* vector_repeat* result_repeat*}
set spare_clocks {clk axi_clk}
lappend scan_exclude spare_*

# CLOCK TREES AND ROUTING
# The trees are built on the released constraints, as those of the released top were. With the
# port skew in them, the tree builder delayed axi_clk by some 45 ps more to meet the crossing's
# hold, which broke the 30 ps crossing skew.
set tree_sdc_files {constraints/dpd_top.func.sdc}

# Up to the detailed route the estimates price the clk trunk long, and the crossing's hold reads
# worse than it is. Repaired there with the port skew, it took some 750 buffers in front of the
# loader, where extraction then showed 10 to 45 ps of hold to spare at FF. So the repairs of the
# tree and routing stages leave the crossing's hold alone, and the ECO repairs it on extracted
# wires after balancing the trees.
set stage_sdc_files [concat $sdc_files flow/top/crossing_hold_later.sdc]

# ECO
# The ECO repairs the port skew's hold on the flow's extraction, which read the loader's worst
# crossing endpoint 5.2 ps better at FF than the sign-off's extraction, so it keeps 8 ps.
set eco_hold_margin 8

# The tree builder left axi_clk up to 46 ps late against clk at SS on this layout, which added
# buffers cannot mend, so the balance may also take buffers out of the axi_clk chain.
set balance_removals 3

# Of the crossing's hold buffers, 525 of 527 sit on paths from axi_clk to clk, so within 27 ps of
# crossing skew at both corners the balance keeps axi_clk as late as it can. The other 3 ps of
# the 30 ps target are left for the sign-off's extraction.
set balance_skew_bound 27

# The partition's input hold budgets of release 1.3, which the views do not carry. The mean
# register latency at FF comes from a session of the partition's FF view. The flow's extraction
# read the reset pin of partition 2 3.3 ps later than the sign-off's, which read it 3.6 ps under
# its budget, so the margin is that of the hold repair. The credits are the gain of a BUFx2 at
# FF as the port_skew ECO of release 1.2 measured it.
set budget_sdc constraints/dpd_partition.hold_budget.sdc
set budget_mean_file build/dpd_partition_spares/views/partition_clock_FF.txt
set budget_margin 8.0
set budget_buffer BUFx2_ASAP7_75t_R
set budget_first_credit 5.5
set budget_next_credit 12.0
