# timing ECO on the routed database, timed with the parasitics extracted by the final stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# the parasitics first, so that the port budgets count from the extracted clock arrival
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# the test inputs are left free, so that shift paths and the scan_mode net are repaired too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports {scan_in[*]}]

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

remove_fillers
global_route -start_incremental

# a buffer at each scan_out port that its gate still drives
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
for {set index 0} {$index < 40} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driven_by_gate 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_out_gate_* [[$iterm getInst] getName]]} {
      set driven_by_gate 1
    }
  }
  if {!$driven_by_gate} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set output [odb::dbNet_create $block scan_out_buffer_${index}_net]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# port registers more than 20 ps ahead of their clock's mean register arrival, timed on the extracted
# parasitics, get a trim buffer on their own branch of the leaf net, as the clock-tree stage gives them
# (route-6: the tree left them within 24.1 ps, routing moved the AXI registers up to 47.8 ps early)
set port_window 20e-12
set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_registers [dict create]
foreach path_end [find_timing_paths -from [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast vid_link_ready}] \
    -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[[$path_end vertex] pin] instance]] 1
}
foreach path_end [find_timing_paths -to [get_ports {axi_* vid_* evt_*}] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  # the path's pins run from the port back to the register's clock pin and on through the tree
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      dict set port_registers [get_full_name [$pin instance]] 1
      break
    }
  }
}
set early [dict create]
set worst 0.0
foreach clock {core_clk pix_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set offset 0.0
    dict for {corner time} $corners {
      set off [expr {$time - [dict get $means $corner]}]
      if {abs($off) > abs($offset)} {
        set offset $off
      }
    }
    set worst [expr {max($worst, abs($offset))}]
    if {$offset < -$port_window} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
}
set trims 0
dict for {net_name iterms} $early {
  set trim [odb::dbInst_create $block $trim_master eco_port_trim_$trims]
  set output [odb::dbNet_create $block eco_port_trim_${trims}_net]
  $output setSigType CLOCK
  [$trim findITerm A] connect [$block findNet $net_name]
  [$trim findITerm Y] connect $output
  set xs {}
  set ys {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $trim setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $trim setPlacementStatus PLACED
  incr trims
}
utl::report [format "ECO: port registers up to %.1f ps off their clock's mean, %d leaf nets trimmed" [expr {$worst * 1e12}] $trims]
global_connect

# register clock pins far out on a trunk net see a slow edge, so each such group of sinks gets a
# buffer of its own at its centroid
set clock_slew_limit 55e-12
set slow_sinks [dict create]
# macro clock pins are left out, since their arrival is tuned ahead of the registers by the clock-tree stage
foreach pin [all_registers -clock_pins] {
  if {[[sta::sta_to_db_pin $pin] getInst] ne "NULL" && [[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  if {max([$vertex slew rise max], [$vertex slew fall max]) > $clock_slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_sinks [[$iterm getNet] getName] $iterm
  }
}
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeaters 0
dict for {net_name iterms} $slow_sinks {
  set repeater [odb::dbInst_create $block $clock_master clock_repeater_$repeaters]
  set output [odb::dbNet_create $block clock_repeater_${repeaters}_net]
  $output setSigType CLOCK
  [$repeater findITerm A] connect [$block findNet $net_name]
  [$repeater findITerm Y] connect $output
  set xs {}
  set ys {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $repeater setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $repeater setPlacementStatus PLACED
  incr repeaters
}
utl::report "ECO: [dict size $slow_sinks] clock nets with slow register pins, $repeaters repeaters"
global_connect

# slew, setup and hold are repaired on the extracted parasitics; new nets carry only their pin loads.
# Global-route estimates are not used: on route-6 they read setup up to 44 ps better than extraction and
# hold at the macro inputs up to 66 ps worse (eco-1), so repair on them chased misses that sign-off does
# not see and left real ones. A new net on a data path then reads less delay than it will have, which
# errs on the safe side for hold; setup keeps a 10 ps margin for it.
# Setup is repaired as sign-off times the functional mode, with the scan controls held low, since the
# shift paths run at 10 ns; hold with them free, so that shift paths count, then in the shift mode.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer"
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
repair_timing -hold -hold_margin 10
source [file join [file dirname [info script]] constraints scan_shift.sdc]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 15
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

# nets of new, resized or moved cells lose their wires and are routed again, and so do the nets of
# their neighbours in the row, whose pin access can change with them (DRT-1231 otherwise)
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set touched [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach row [list [$box yMin]] {
    if {![dict exists $changed $row]} {
      continue
    }
    foreach span [dict get $changed $row] {
      lassign $span x1 x2
      if {[$box xMin] <= $x2 + $reach && [$box xMax] >= $x1 - $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [dict size $touched] nets to route again"

# a little overflow where new cells crowd is left to the detailed router
global_route -end_incremental -allow_congestion

# the edited database, routed by flow/eco_route.tcl in a session of its own
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_edit.sdc
