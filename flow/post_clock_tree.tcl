# port budgets count from the registers' mean arrival, which exists only now
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

# shift paths get hold repair too, so scan_en is left free here and held only by the sign-off modes
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
