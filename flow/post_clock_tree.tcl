# port budgets count from the registers' mean arrival, which exists only now
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# functional setup with the scan controls held low by the functional constraints, as sign-off times the
# func mode: left free, the shift paths are timed at the 1 ns core period and repair spends itself on
# scan-input misses of about -240 ps that the 10 ns shift clock never has (route-6)
estimate_parasitics -placement
repair_timing_helper -setup

# functional hold with the scan controls free, so that the shift paths are seen too
source [file join [file dirname [info script]] scan_controls.tcl]
repair_timing_helper -hold

# shift hold
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so scan_mode stays free
# here and the gated registers keep their clock
source [file join [file dirname [info script]] constraints scan_shift.sdc]
unset_case_analysis [get_ports scan_mode]
repair_timing_helper -hold

# functional setup again, then the scan controls free for the later stages
source $::env(CLOCK_TREE_SDC)
repair_timing_helper -setup
source [file join [file dirname [info script]] scan_controls.tcl]
detailed_placement
check_placement -verbose
