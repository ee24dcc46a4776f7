set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the macro clock pins arrive this far ahead of the mean register arrival at the slow corner,
# so that the macros' 50 ps input hold is met by the launching flop alone
set sram_lead 50e-12
set sram_window 16e-12

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# beside a macro pin, on the side of the channel that it faces
proc beside {iterm inst distance} {
  lassign [center $iterm] x y
  set macro [[$iterm getInst] getBBox]
  set step [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -$distance : $distance}]
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus PLACED
}

# clock arrival of a pin at one corner, midway between early and late
proc arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners $corner]} {
      return [dict get $corners $corner]
    }
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock port behind a net, through buffers and clock gates
proc root_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [[net_driver $net] getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# macro clock pins back on their nets
# each gated macro pin gets a gate of its own beside it, the first on a gate that clocks only macros keeping that gate,
# and a macro on the free-running clock gets a buffer of its own
set knobs {}
set macro_pins {}
set kept_gates {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set property [odb::dbStringProperty_find $inst clock_net_$pin]
    if {$property eq "NULL"} {
      continue
    }
    set net [$block findNet [$property getValue]]
    odb::dbProperty_destroy $property
    lappend macro_pins $iterm
    set driver [net_driver $net]

    if {$driver eq ""} {
      set name [$inst getName]_${pin}_buffer
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      [$buffer findITerm A] connect $net
      beside $iterm $buffer [expr {2 * $dbu}]
      dict set knobs [$buffer findITerm A] [list [root_port $net] $output]
      continue
    }

    set gate [$driver getInst]
    set master [[ord::get_db] findMaster [regsub {^ICGx\d+} [[$gate getMaster] getName] ICGx3]]
    set loads 0
    foreach other [$net getITerms] {
      incr loads [$other isInputSignal]
    }
    if {$loads == 0 && [$gate getName] ni $kept_gates} {
      lappend kept_gates [$gate getName]
      $gate swapMaster $master
      $iterm connect $net
      beside $iterm $gate [expr {3 * $dbu}]
      dict set knobs [$gate findITerm CLK] [list [root_port $net] $net]
      continue
    }

    set name [$gate getName]_[$inst getName]
    set twin [odb::dbInst_create $block $master $name]
    foreach input {ENA SE CLK} {
      [$twin findITerm $input] connect [[$gate findITerm $input] getNet]
    }
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$twin findITerm GCLK] connect $output
    $iterm connect $output
    beside $iterm $twin [expr {3 * $dbu}]
    dict set knobs [$twin findITerm CLK] [list [root_port $net] $output]
  }
}
global_connect
utl::report "Hung [llength $macro_pins] macro clock pins on [dict size $knobs] tuned cells"

# tuning
# each tuned input walks up the tree while its macros are late, and then takes trim buffers while they are early
proc tree_parent {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc macro_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend arrivals [arrival $iterm slow]
    }
  }
  return [mean $arrivals]
}

proc add_trim {knob} {
  set block [ord::get_db_block]
  set inst [$knob getInst]
  set index 0
  while {[$block findInst [$inst getName]_trim$index] ne "NULL"} {
    incr index
  }
  set name [$inst getName]_trim$index
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$trim findITerm A] connect [$knob getNet]
  $knob disconnect
  [$trim findITerm Y] connect $output
  $knob connect $output
  lassign [$inst getLocation] x y
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
}

# a tap buffer at the tree net drives the way to each tuned input, so the tree itself takes only one pin
set taps {}
dict for {knob entry} $knobs {
  set inst [$knob getInst]
  set name [$inst getName]_tap
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$tap findITerm A] connect [$knob getNet]
  $knob disconnect
  [$tap findITerm Y] connect $output
  $knob connect $output
  lassign [$inst getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  dict set taps $knob [$tap findITerm A]
}

set trimming {}
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set targets {}
  foreach port [lsort -unique [lmap {knob entry} $knobs {lindex $entry 0}]] {
    lassign [::clock_arrival::measure $port] name pins means
    dict set targets $port [expr {[dict get $means slow] - $sram_lead}]
  }
  set changed 0
  set worst 0.0
  dict for {knob entry} $knobs {
    lassign $entry port net
    set late [expr {[macro_arrival $net] - [dict get $targets $port]}]
    set worst [expr {max($worst, abs($late))}]
    set tap [dict get $taps $knob]
    set parent [tree_parent [$tap getNet]]
    if {$late > $sram_window / 2 && $parent ne "" && ![dict exists $trimming $knob]} {
      $tap disconnect
      $tap connect $parent
      set driver [net_driver $parent]
      if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] x y
        [$tap getInst] setLocation $x $y
      }
      incr changed
    } elseif {$late < -$sram_window / 2} {
      dict set trimming $knob 1
      add_trim $knob
      incr changed
    }
  }
  utl::report "Macro clock tuning, round [expr {$round + 1}]: $changed inputs changed, worst [format %.1f [expr {$worst * 1e12}]] ps off"
  if {$changed == 0} {
    break
  }
}

# fine tuning
# a trim or a level of the tree moves a macro by 15 to 25 ps, so the inputs still outside the window
# try each tap size and keep the one that lands nearest the target
set tap_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set outside {}
dict for {knob entry} $knobs {
  lassign $entry port net
  set late [expr {[macro_arrival $net] - [dict get $targets $port]}]
  if {abs($late) > $sram_window / 2} {
    dict set outside $knob [list BUFx8_ASAP7_75t_L $late]
  }
}
foreach master $tap_masters {
  if {[dict size $outside] == 0} {
    break
  }
  dict for {knob best} $outside {
    [[dict get $taps $knob] getInst] swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {knob best} $outside {
    lassign [dict get $knobs $knob] port net
    set late [expr {[macro_arrival $net] - [dict get $targets $port]}]
    if {abs($late) < abs([lindex $best 1])} {
      dict set outside $knob [list $master $late]
    }
  }
}
set worst 0.0
dict for {knob best} $outside {
  lassign $best master late
  [[dict get $taps $knob] getInst] swapMaster [[ord::get_db] findMaster $master]
  set worst [expr {max($worst, abs($late))}]
}
utl::report "Macro clock fine tuning: [dict size $outside] tap sizes chosen, worst [format %.1f [expr {$worst * 1e12}]] ps off"
global_connect

# clock buffers left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set output [output_iterm $inst]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] eq "CLOCK" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
utl::report "Removed $removed clock buffers without a load"

# arrivals against the register mean
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_report.tcl]
