# port registers within a window of their clock's mean register arrival at both corners
# sourced after the tree on placement parasitics, and again after global routing on its parasitics, since
# routing moves the clock arrivals (in route-7, core_clk registers by -26 to +17 ps from global routing to
# extraction, 1st to 99th percentile); until route-7 the step left out the registers that drive output ports
# the tree reaches the free-running port registers about 40 ps ahead of the gated majority, so early ones
# get a trim buffer on their own branch of the leaf net; once none is early, late ones move to an earlier leaf
# net of the same clock gate or free-running trunk nearby, which clocks them with the same edge
# a late register with no such leaf net within reach moves, cell and clock pin, to the leaf net of its gate or
# trunk that lies nearest its port pin, among that net's registers, since it would stay late otherwise: in
# route-12 a port register that headed a scan chain was drawn to its scan input pin, 178 um from its port
# pin, where only another gate's leaves lay, and read 97.5 ps after the core_clk mean at SS
# set before sourcing: port_window (default 20 ps), port_parasitics (-placement), port_stage (name tag), and
# port_refresh, a script run after each round's changes (after global routing: legalise and route them, so
# that the next estimate has routes for every net)
if {![info exists port_window]} {
  set port_window 20e-12
}
if {![info exists port_parasitics]} {
  set port_parasitics -placement
}
if {![info exists port_stage]} {
  set port_stage ""
}
if {![info exists port_refresh]} {
  set port_refresh ""
}
set port_reach 30.0
set block [ord::get_db_block]
set block_dbu [$block getDbUnitsPerMicron]
set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set port_inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast vid_link_ready}]
set port_outputs [get_ports {axi_* vid_* evt_*}]
# each port register with the ports that its paths start or end at
proc port_bterms {path_end} {
  set bterms {}
  foreach pin [[$path_end path] pins] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL"} {
      lappend bterms $bterm
    }
  }
  return $bterms
}
set port_registers {}
foreach path_end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  dict lappend port_registers [get_full_name [[[$path_end vertex] pin] instance]] {*}[port_bterms $path_end]
}
foreach path_end [find_timing_paths -to $port_outputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  # the path's pins run from the port back to the register's clock pin and on through the tree
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      dict lappend port_registers [get_full_name [$pin instance]] {*}[port_bterms $path_end]
      break
    }
  }
}

# the gate or clock port at the head of a clock net, through the tree's buffers
proc port_clock_root {net} {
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

proc port_clock_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# the middle of a leaf net's registers
proc port_clock_sinks_xy {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return [port_clock_driver_xy $net]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the middle of a register's port pins, or the register itself where it has none
proc port_pin_xy {inst bterms} {
  set xs {}
  set ys {}
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return [$inst getLocation]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics $port_parasitics
  sta::worst_slack_cmd max
  set early [dict create]
  set late {}
  set worst 0.0
  # every register's offset from its clock's mean, the largest of the corners, and each leaf net's mean offset
  set net_offsets [dict create]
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
      set net [$iterm getNet]
      dict lappend net_offsets [$net getName] $offset
      set inst [get_full_name [$pin instance]]
      if {![dict exists $port_registers $inst]} {
        continue
      }
      set worst [expr {max($worst, abs($offset))}]
      if {$offset < -$port_window} {
        dict lappend early [$net getName] $iterm
      } elseif {$offset > $port_window && ![string match port_trim_* [$net getName]]} {
        lappend late [list $iterm $offset $inst]
      }
    }
  }

  # once none is early, a late register moves to the leaf net of its own gate or trunk within reach whose
  # registers lie nearest the mean, within the window and at least half the window earlier than it, one register
  # a net and round
  set moved 0
  set relocated 0
  if {[dict size $early] == 0} {
    set roots [dict create]
    foreach {net_name offsets} $net_offsets {
      set mean_offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {abs($mean_offset) > $port_window} {
        continue
      }
      set net [$block findNet $net_name]
      set root [port_clock_root $net]
      if {$root ne ""} {
        dict lappend roots $root [list $net $mean_offset]
      }
    }
    set taken [dict create]
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry iterm offset sta_name
      set root [port_clock_root [$iterm getNet]]
      if {$root eq "" || ![dict exists $roots $root]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lassign [port_pin_xy $inst [lsort -unique [dict get $port_registers $sta_name]]] px py
      set best ""
      set best_offset 1.0
      set in_reach 0
      set nearest ""
      set nearest_distance 1e9
      foreach candidate [dict get $roots $root] {
        lassign $candidate net mean_offset
        if {$mean_offset > $offset - $port_window / 2} {
          continue
        }
        lassign [port_clock_driver_xy $net] nx ny
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($block_dbu)}]
        if {$distance <= $port_reach} {
          set in_reach 1
        }
        if {[dict exists $taken [$net getName]]} {
          continue
        }
        if {$distance <= $port_reach && abs($mean_offset) < $best_offset} {
          set best $net
          set best_offset [expr {abs($mean_offset)}]
        }
        lassign [port_clock_sinks_xy $net] sx sy
        set pin_distance [expr {abs($sx - $px) + abs($sy - $py)}]
        if {$pin_distance < $nearest_distance} {
          set nearest $net
          set nearest_distance $pin_distance
        }
      }
      if {!$in_reach && $nearest ne ""} {
        # no leaf net within reach, taken or not: the register goes among the registers of the leaf net nearest
        # its pin
        set best $nearest
        lassign [port_clock_sinks_xy $nearest] sx sy
        $inst setLocation $sx $sy
        $inst setPlacementStatus PLACED
        incr relocated
        utl::report [format "Port register %s moved %.1f um to leaf net %s" [$inst getName] \
          [expr {(abs($sx - $x) + abs($sy - $y)) / double($block_dbu)}] [$nearest getName]]
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        dict set taken [$best getName] 1
        incr moved
      }
    }
  }

  utl::report "Port register clocks$port_stage, round [expr {$round + 1}]: [dict size $early] leaf nets trimmed, $moved of [llength $late] late registers moved ($relocated to a leaf net out of reach), worst [format %.1f [expr {$worst * 1e12}]] ps off"
  if {[dict size $early] == 0 && $moved == 0} {
    break
  }

  dict for {net_name iterms} $early {
    set name port_trim_${round}_[llength [$block getInsts]]
    set trim [odb::dbInst_create $block $trim_master $name]
    set output [odb::dbNet_create $block ${name}_net]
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
  }
  global_connect
  eval $port_refresh
}
global_connect
