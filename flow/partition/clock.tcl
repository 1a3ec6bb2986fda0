source flow/partition/setup.tcl
source flow/lib/stage.tcl
source flow/lib/spares.tcl

# LIBRARIES AT TWO CORNERS
# The SRAM has a typical view only, and both corners take it.
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $build_dir/place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The macro wants 50 ps of hold on every input. Balanced with the registers, the SRAMs took
# some 740 hold buffers, and about 1,400 when hung on a register leaf. Their clock pins are
# taken off before the tree and fed afterwards from the trunk below the root buffer, through
# a buffer of their own beside the pin. That clocks them 20 to 30 ps ahead of the registers,
# and the hold buffers left, about 480, sit almost all behind the input ports.
# Where a clock gate drives an SRAM's clock pin, the gate's clock input is taken off instead,
# and the gate itself, moved beside the pin, is the buffer fed from the trunk. It is sized to
# ICGx5 LVT, whose delay into the pin (51 ps at SS, 28 ps at FF) is the buffer's, so the SRAM
# keeps the clock arrival of an ungated one.
set block [ord::get_db_block]
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
        set gate ""
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate ne "" && ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/clk is driven by [$gate getName], which is no clock gate"
        }
        dict set sram_gates $inst $gate
        if {$gate eq ""} {
            [$inst findITerm clk] disconnect
        } else {
            [$gate findITerm CLK] disconnect
        }
    }
}

# SPARE FLOPS OFF THE CLOCK
if {[info exists spare_groups]} {
    detach_spare_flops
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 20

# SRAM CLOCK BUFFERS
set trunk ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set trunk [[$inst findITerm Y] getNet]
    }
}
if {$trunk eq ""} {
    error "no root buffer on the clock port"
}
set dbu [$block getDbUnitsPerMicron]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst $srams {
    set pin [$inst findITerm clk]
    set gate [dict get $sram_gates $inst]
    lassign [$pin getAvgXY] found x y
    set beside [expr {$x < $centre ? 3.0 : -3.0}]
    if {$gate ne ""} {
        $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
        [$gate findITerm CLK] connect $trunk
        $gate setLocation [expr {$x + round($beside * $dbu)}] $y
        puts "clock: [$inst getName]/clk gated by [$gate getName], fed from [$trunk getName]"
        continue
    }
    $pin connect $trunk
    set name [string map {. _} [$inst getName]]_clock
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/clk] \
        -location [list [expr {double($x) / $dbu + $beside}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
    puts "clock: [$inst getName]/clk fed from [$trunk getName] through $name"
}
detailed_placement

# SPARE FLOP CLOCKS
if {[info exists spare_groups]} {
    hang_spare_flops
}

# TIMING REPAIR
# Port budgets follow the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing -setup -setup_margin 10

# Hold is repaired with the scan enable free, so the shift paths from QN to SI are timed
# along with the functional ones. Flat timing at the top reads hold inside the partition
# 4 to 6 ps worse than here, and extraction takes up to 2 ps off the estimate, hence 8 ps.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
global_connect

detailed_placement
check_placement -verbose

# REPORTS
save_stage cts
estimate_parasitics -placement
report_stage_timing cts

set path $reports_dir/cts_clock.rpt
set handle [open $path w]
foreach corner {slow fast} {
    puts $handle [format "mean_latency_%s %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $handle
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $path
    report_clock_skew -scenes $corner -digits 1 >> $path
}
report_clock_skew -hold -digits 1 >> $path
