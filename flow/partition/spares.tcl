# CONSTRAINTS
# Release 2.0 keeps the input hold budgets of release 1.3.
set variant_sdc constraints/dpd_partition.hold_budget.sdc
lappend sdc_files $variant_sdc

# SPARE CELLS
set spare_groups 16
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
set spare_seeds {u_sequencer.* u_weight_bank.* u_act_buffer.*}
set spare_clocks {clk}
lappend scan_exclude spare_*
