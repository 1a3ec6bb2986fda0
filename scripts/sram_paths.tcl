source flow/partition/setup.tcl
source flow/lib/stage.tcl

load_stage place
estimate_parasitics -placement

proc worst {name paths} {
    if {[llength $paths] == 0} {
        puts "sram_paths FAIL $name: no path found"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "sram_paths %-14s %7.1f ps  %s" $name [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
}

worst worst [find_timing_paths -path_delay max -group_path_count 1]
worst sram_read [find_timing_paths -path_delay max -through [get_pins -hierarchical *u_macro/rd_out*] -group_path_count 1]
worst weight_loads [find_timing_paths -path_delay max -from [get_cells u_weight_bank.weight_word*] -group_path_count 1]
worst sram_address [find_timing_paths -path_delay max -to [get_pins -hierarchical *u_macro/addr_in*] -group_path_count 1]
worst sram_write [find_timing_paths -path_delay max -to [get_pins -hierarchical *u_macro/wd_in*] -group_path_count 1]
