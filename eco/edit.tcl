# functional ECO on the released routed database: the changed registers' fan-in cones of the patched
# RTL's synthesis are copied in, the gates that then drive nothing are removed, the new cells are
# placed with every other cell locked, and the nets whose pins changed lose their wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set flow [file join [file dirname [info script]] .. flow]

foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  if {![file exists $spef]} {
    set spef $::env(RESULTS_DIR)/6_final.spef
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

proc report_slack {when} {
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::report [format "ECO %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
}
report_slack before

# masters, places and connections before the edit, to find what the edit moved or rewired
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# fill is taken out for legalisation and put back wherever the new cells left its place free
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# the registers that the patch changes, found in both syntheses by name
source [file join [file dirname [info script]] cones.tcl]
cones::read_netlist old $::env(ECO_BASE_NETLIST)
cones::read_netlist new $::env(ECO_NETLIST)
set database_name [dict create]
foreach cell $cones::cells(old) {
  dict set database_name [cones::register_name $cell] $cell
}

# Synthesis names a register after a wire that it drives, so an RTL change that gives a register's
# output a new name renames the register too. Both syntheses must hold the same registers.
set registers {old {} new {}}
foreach tag {old new} {
  foreach cell $cones::cells($tag) {
    if {[cones::is_boundary $cones::type($tag,$cell)]} {
      dict set registers $tag [cones::register_name $cell] 1
    }
  }
}
set only_old {}
set only_new {}
foreach {tag other list} {old new only_old new old only_new} {
  foreach name [dict keys [dict get $registers $tag]] {
    if {![dict exists $registers $other $name]} {
      lappend $list $name
    }
  }
}
if {[llength $only_old] > 0 || [llength $only_new] > 0} {
  utl::error ECO 12 "registers of one synthesis only: [lrange $only_old 0 9] against [lrange $only_new 0 9]"
}
set roots {}
foreach pattern $::env(ECO_REGISTERS) {
  set matched 0
  foreach cell $cones::cells(new) {
    if {[string match $pattern $cell] && [cones::is_boundary $cones::type(new,$cell)]} {
      set register [cones::register_name $cell]
      if {![dict exists $database_name $register] || [$block findInst [dict get $database_name $register]] eq "NULL"} {
        utl::error ECO 10 "register $cell of the patched synthesis is not in the routed database"
      }
      lappend roots $cell
      incr matched
    }
  }
  if {$matched == 0} {
    utl::error ECO 11 "no register of the patched synthesis matches $pattern"
  }
}
utl::report "ECO: [llength $roots] changed registers: [join $roots {, }]"

# each changed register's data input takes a copy of its new cone
set cones::old_by_number [cones::old_nets]
set cones::built [dict create]
set cones::taps [dict create]
set cones::added {}
set cones::removed {}
set unloaded {}
foreach cell $roots {
  set type $cones::type(new,$cell)
  dict for {pin net} $cones::pins(new,$cell) {
    if {[cones::is_output $type $pin] || $pin eq "CLK"} {
      continue
    }
    set iterm [[$block findInst [dict get $database_name [cones::register_name $cell]]] findITerm $pin]
    set db_net [cones::build $net]
    if {[$iterm getNet] ne $db_net} {
      lappend unloaded [$iterm getNet]
      $iterm disconnect
      $iterm connect $db_net
    }
  }
}
cones::sweep $unloaded
global_connect
utl::report "ECO: [llength $cones::added] cells copied from the patched synthesis, [llength $cones::removed] cells removed"

# new cells start at the mean place of the cells they connect to, then legalisation moves them alone;
# the taps stay at the nets that they read
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $cones::added {
    if {[string match stray_eco_tap_* [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ([$neighbour isPlaced] || $pass > 0)} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Slew and setup of the changed paths, on the extracted parasitics of the old nets. A new net carries
# its pin loads only, so setup keeps a 10 ps margin for its wire. Slew is repaired without a margin,
# so that no path that the change leaves alone gets a buffer.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 0
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]

# Hold is repaired in the functional mode alone, where the repair sees each path's setup slack.
# Repaired in the shift mode as well, the ports' nets took buffers ahead of the stray check's long
# path and its setup at SS fell to -51.5 ps (first ECO attempts). The shift mode times the same
# paths with the same input delays, so a margin of 5 ps covers it.
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
repair_timing -hold -hold_margin 5
set changed_pins [lmap cell $roots {get_full_name [get_pins "[dict get $database_name [cones::register_name $cell]]/D"]}]

# The repair leaves the short paths of the stray check, whose gates its long path shares
# (axi_rid[3] -> u_axi_read.capture_id[2]: -14.3 ps at FF). Each gets delay buffers at the first
# cell input along it that has room for them in setup at SS, one buffer a round, up to 15 ps of
# hold, since the shift mode reads these paths about 9 ps worse than the functional mode.
set hold_buffers 0
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 60} {incr round} {
  set loads {}
  foreach pin $changed_pins {
    set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast -group_path_count 1] 0]
    if {$path_end eq "" || [$path_end slack] >= 15e-12} {
      continue
    }
    foreach path_pin [lrange [[$path_end path] pins] 1 end] {
      set iterm [sta::sta_to_db_pin $path_pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set setup [lindex [find_timing_paths -through $path_pin -path_delay max -corner slow -group_path_count 1] 0]
      if {$setup eq "" || [$setup slack] > 45e-12} {
        lappend loads [get_full_name $path_pin]
        break
      }
    }
  }
  if {[llength $loads] == 0} {
    break
  }
  foreach load [lsort -unique $loads] {
    lassign [[[sta::sta_to_db_pin [get_pins $load]] getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $load] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name stray_eco_hold_$hold_buffers -net_name stray_eco_hold_${hold_buffers}_net
    incr hold_buffers
  }
}
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
utl::report "ECO: $hold_buffers delay buffers on the stray check's short paths"
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
report_checks -corner slow -path_delay max -to [get_pins $changed_pins] -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -to [get_pins $changed_pins] -fields {fanout cap slew} -digits 1
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
source [file join $flow constraints scan_shift.sdc]
unset_case_analysis [get_ports scan_mode]
report_checks -corner fast -path_delay min -to [get_pins $changed_pins] -format end -group_path_count 5
foreach pin $changed_pins {
  set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast -group_path_count 1] 0]
  if {$path_end ne "" && [$path_end slack] < 0} {
    utl::error ECO 13 "hold at $pin in the shift mode: [sta::time_sta_ui [$path_end slack]] ps"
  }
}
source $::env(CLOCK_TREE_SDC)
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]

# only new and resized cells move in legalisation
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

set occupied {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fill_kept 0
set fill_displaced {}
foreach cell $fill {
  lassign $cell name master x y orient
  set master [[ord::get_db] findMaster $master]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $occupied {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_kept
  } else {
    lappend fill_displaced $name
  }
}
utl::report "ECO: [llength $fill] fill cells, $fill_kept put back, [llength $fill_displaced] displaced"
check_placement -verbose
report_slack after
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -through [get_pins -of_objects [get_cells [lmap inst $cones::added {$inst getName}]]] \
      -group_path_count 5 -format end
  }
}
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]

# the cells that the ECO added take its prefix, so that the sign-off's exceptions can name them
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![string match stray_eco_* $name]} {
    $inst rename stray_eco_repair_$renamed
    incr renamed
  }
}

# Only nets whose pins changed, or whose cells moved or changed size, lose their wires. Fill is
# removed and placed again, which touches no net.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set changed_cells $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set channel [open $::env(RESULTS_DIR)/5_4_eco_rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set channel [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
puts $channel "added [lsort $added]"
puts $channel "removed [lsort $cones::removed]"
puts $channel "fill_displaced [lsort $fill_displaced]"
puts $channel "changed [lsort [dict keys $changed_cells]]"
close $channel
utl::report "ECO: [dict size $changed_cells] cells new, moved or resized, [llength $rerouted] nets to route again"

global_route -end_incremental -allow_congestion

# the edited database, routed by flow/eco_route.tcl in a session of its own
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_edit.sdc
