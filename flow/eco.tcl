# timing ECO on the routed database, timed with the parasitics extracted by the final stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# the parasitics first, so that the port registers' offsets count from the extracted clock arrival
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]

proc report_slack {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::report [format "eco %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
report_slack before
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]

# cell masters and locations before the edits, to find the nets that must be routed again
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set rerouted [dict create]

remove_fillers
global_route -start_incremental

# port registers far from their clock's mean
# detailed routing moves clock arrivals after the clock-tree stage's last port step, so a port register
# more than 25 ps from its clock's mean at either corner, early or late, moves its clock pin to another
# leaf net of the same gate or trunk, which clocks it with the same edge: to the net of the register
# nearest it, within 15 um, whose own offset lies nearest the mean and within 20 ps of it. That register's
# offset estimates the moved one's, since the router joins the new pin to the net close to it, and 15 um
# of wire adds about 3 fF. The 5 ps below the specification's 30 ps leave room for the change in load on
# the nets that a move touches. A net's mean offset is no estimate: a register 60 um from its new net's
# driver, on the weak trim buffers of the port step, came out later than before
set port_window 25e-12
set port_reach 15.0
set port_registers [dict create]
foreach path_end [find_timing_paths -from [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast vid_link_ready}] \
    -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[[$path_end vertex] pin] instance]] 1
}
foreach path_end [find_timing_paths -to [get_ports {axi_* vid_* evt_*}] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      dict set port_registers [get_full_name [$pin instance]] 1
      break
    }
  }
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# a leaf net of the tree: driven by a clock buffer, with no buffer or gate among its loads and no
# non-default rule, so that a moved register joins a net like its own
proc leaf_net {net} {
  if {[$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  set driven 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driven [string match BUF* [$master getName]]
    } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      return 0
    }
  }
  return $driven
}

set net_sinks [dict create]
set far {}
set far_nets [dict create]
foreach clock {core_clk pix_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set offset 0.0
    dict for {corner time} $corners {
      set off [expr {$time - [dict get $means $corner]}]
      if {abs($off) > abs($offset)} {
        set offset $off
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    dict lappend net_sinks [[$iterm getNet] getName] [list $x $y $offset]
    if {[dict exists $port_registers [get_full_name [$pin instance]]] && abs($offset) > $port_window} {
      lappend far [list $iterm $offset [expr {abs($offset)}]]
      dict set far_nets [[$iterm getNet] getName] 1
    }
  }
}
# the farthest first; each net takes one register, and none that holds a port register beyond the window,
# which the added load would carry further
set dbu [$block getDbUnitsPerMicron]
set moved 0
set taken [dict create]
foreach entry [lsort -real -decreasing -index 2 $far] {
  lassign $entry iterm offset
  set root [clock_root [$iterm getNet]]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_estimate 1.0
  dict for {net_name sinks} $net_sinks {
    if {[dict exists $far_nets $net_name] || [dict exists $taken $net_name]} {
      continue
    }
    set nearest 1e9
    set estimate 0.0
    foreach sink $sinks {
      lassign $sink sx sy soffset
      set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
      if {$distance < $nearest} {
        set nearest $distance
        set estimate $soffset
      }
    }
    if {$nearest > $port_reach || abs($estimate) >= min(abs($best_estimate), 20e-12)} {
      continue
    }
    set net [$block findNet $net_name]
    if {[clock_root $net] ne $root || ![leaf_net $net]} {
      continue
    }
    set best $net
    set best_estimate $estimate
  }
  if {$best eq ""} {
    utl::report [format "ECO: port register %s is %+.1f ps from its clock's mean, with no free leaf net of its tree whose nearest register within %.0f um lies nearer the mean" \
      [[$iterm getInst] getName] [expr {$offset * 1e12}] $port_reach]
  } else {
    dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
    dict set rerouted [$best getName] $best
    $iterm disconnect
    $iterm connect $best
    dict set taken [$best getName] 1
    incr moved
  }
}
utl::report [format "ECO: %d of %d port registers more than %.0f ps from their clock's mean moved to a leaf net nearer it" \
  $moved [llength $far] [expr {$port_window * 1e12}]]

# slew and hold on the extracted parasitics; new nets carry only their pin loads, which errs on the
# safe side for hold. Hold is repaired with the scan controls free, so that shift paths count, then in
# the shift mode; sign-off does not time the scan inputs at the functional period.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5
source [file join [file dirname [info script]] constraints scan_shift.sdc]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 5
source $::env(CLOCK_TREE_SDC)
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]

# only new and resized cells move in legalisation: the others are locked around it
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
report_slack after
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]

# nets of new, resized or moved cells lose their wires and are routed again, with the leaf nets whose
# sinks changed; eco_route.tcl routes again any other net whose pin access the edit breaks (DRT-1231)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [dict size $rerouted] nets to route again"

# a little overflow where new cells crowd is left to the detailed router
global_route -end_incremental -allow_congestion

# the edited database, routed by flow/eco_route.tcl in a session of its own
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_edit.sdc
