# hold endpoints that repair gave up on (RSZ-0064) take a delay buffer at the pin, as many rounds as they need
proc hold_misses {} {
  sta::worst_slack_cmd min
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    lappend pins [[$path_end vertex] pin]
  }
  return $pins
}

proc mend_holds {} {
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -global_routing
    set misses [hold_misses]
    if {![llength $misses]} {
      break
    }
    foreach pin $misses {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_mend_$::mended \
        -net_name hold_mend_net_$::mended
      incr ::mended
    }
  }
}

proc shift_constraints {} {
  source [file join $::flow_dir constraints scan_shift.sdc]
  unset_case_analysis [get_ports scan_mode]
}

proc functional_constraints {} {
  source $::env(CLOCK_TREE_SDC)
  source [file join $::flow_dir scan_controls.tcl]
}

set ::flow_dir [file dirname [info script]]
# the constraints are sourced again below, with port budgets counted from the built tree
set ::clock_tree_built 1

# hold with the scan controls free, so that shift paths count, then in the shift mode, whose scan inputs
# lost up to 16 ps of hold in detailed routing of route-6 after a repair only at the clock-tree stage
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
global_route -start_incremental
estimate_parasitics -global_routing
# slew and capacitance first, with the scan controls free: the flow's repair after global routing holds them
# by case analysis and leaves their nets alone (route-7: scan-enable pins up to 391.8 ps at SS)
# the margin is 30%: in route-7, slews read up to 1.34 times their global-route estimate on the extracted
# parasitics near the limit (a functional net of 73 loads, 251.8 ps estimated, 338.0 ps extracted), and no pin
# estimated under 224 ps read over 300.8 ps
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 30
# port registers against their clock's mean again, on global-route parasitics, which in route-7 read the port
# registers' offsets 1.1 to 1.4 times as far from the mean as the extracted ones (43.5 ps for 32.0 ps at SS)
# the clock-arrival helpers come with the functional constraints, which hold the scan controls again
source $::env(CLOCK_TREE_SDC)
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
set port_window 20e-12
set port_parasitics -global_routing
set port_stage " after global routing"
# each round's changes are legalised and routed before the next estimate
set port_refresh {
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
}
eval $port_refresh
source [file join $::flow_dir port_clocks.tcl]
# cell edits made through the database leave the estimator's list of stale nets filled, which only a
# placement estimate empties: repair then stops on EST-0104 (inconsistent parasitics state) in route-8a and
# route-8b, so a placement estimate comes before the global-route one
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper -hold
shift_constraints
estimate_parasitics -global_routing
repair_timing_helper -hold

# the shift pass also buffers functional D inputs, whose hold the shift constraints time from the ports
# (route-7a: 50 buffers on the AXI capture registers took functional setup at SS from +50.0 to +3.6 ps),
# so functional setup is repaired again with the scan controls held low, by moves that keep hold buffers
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -global_routing
repair_timing_helper -setup -sequence "sizeup,swap,buffer"
functional_constraints
detailed_placement
global_route -end_incremental

# what repair left, in both modes
global_route -start_incremental
set ::mended 0
mend_holds
shift_constraints
mend_holds
functional_constraints
detailed_placement
global_route -end_incremental
global_connect
utl::report "Mended $::mended hold endpoints with a buffer at the pin"

# judge the design at global route, before the hours of detailed routing
# a setup miss beyond 5% of the core period, or any hold miss, stops the flow here
set setup_floor [expr {[info exists ::env(ROUTE_GATE_SETUP_PS)] ? $::env(ROUTE_GATE_SETUP_PS) : -50}]

# hold is judged with the scan controls free, so that shift paths count, and setup with them held low as
# sign-off times the functional mode, because the shift paths run at 10 ns
estimate_parasitics -global_routing
set failures {}
set hold_slack [dict create]
foreach corner {slow fast} {
  dict set hold_slack $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
}
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [dict get $hold_slack $corner]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  utl::report [format "global route %s: functional setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
  if {$setup < $setup_floor} {
    lappend failures "$corner setup"
  }
  if {$hold < 0} {
    lappend failures "$corner hold"
  }
}
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
if {[llength $failures]} {
  utl::error FLW 50 "global route misses [join $failures {, }]: fix the cause before detailed routing"
}
