# Comparison of two flat netlists written by the flow's synthesis, and the copy of the changed
# registers' fan-in cones into the routed database. Registers, macros, clock gates and ports keep
# their names from one synthesis to the next; gates and nets don't, so gates are matched by structure.

namespace eval cones {
  variable ids [dict create]
  variable directions [dict create]
  variable boundary_types [dict create]
  variable type
  variable pins
  variable driver
  variable number
  variable cells
  variable inputs
  variable outputs
  array set type {}
  array set pins {}
  array set driver {}
  array set number {}
}

# name of an instance in the database, which escapes the brackets of an escaped identifier
proc cones::db_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string trim [string range $name 1 end]]]
  }
  return $name
}

# a register's name ends in the type of flop that synthesis inferred, which can change with its logic
proc cones::register_name {name} {
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

proc cones::net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string map {" " ""} $text]
}

# pin directions from the database's masters
proc cones::is_output {cell_type pin} {
  variable directions
  if {[string match {$_*} $cell_type]} {
    return [expr {$pin in {Y Q}}]
  }
  if {![dict exists $directions $cell_type]} {
    set master [[ord::get_db] findMaster $cell_type]
    if {$master eq "NULL"} {
      utl::error ECO 1 "no master $cell_type in the database"
    }
    set master_pins [dict create]
    foreach mterm [$master getMTerms] {
      dict set master_pins [$mterm getName] [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    dict set directions $cell_type $master_pins
  }
  # a pin that the view lacks (a model-only pin of a macro) is read as an input
  return [expr {[dict exists $directions $cell_type $pin] && [dict get $directions $cell_type $pin]}]
}

# registers, latches, clock gates and macros bound the cones
proc cones::is_boundary {cell_type} {
  variable boundary_types
  if {![dict exists $boundary_types $cell_type]} {
    if {[string match {$_*} $cell_type]} {
      dict set boundary_types $cell_type [regexp {^\$_(S?DFF|ALDFF|DLATCH|SR)} $cell_type]
    } else {
      dict set boundary_types $cell_type [expr {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $cell_type]
        || [[[ord::get_db] findMaster $cell_type] isBlock]}]
    }
  }
  return [dict get $boundary_types $cell_type]
}

proc cones::read_netlist {tag file} {
  variable type
  variable pins
  variable driver
  variable cells
  variable inputs
  variable outputs
  set cells($tag) {}
  set inputs($tag) {}
  set outputs($tag) {}
  set channel [open $file]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb port]} {
      if {$msb eq ""} {
        lappend ${direction}s($tag) $port
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend ${direction}s($tag) "$port\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*(\\\$_\w+|[A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> cell_type name]} {
      set cell_type [string trimleft $cell_type \\]
      set cell [db_name $name]
      lappend cells($tag) $cell
      set type($tag,$cell) $cell_type
      set pins($tag,$cell) [dict create]
    } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\(\{(.*)\}\),?\s*$} $line -> pin bus]} {
      # a bus connection lists its bits from the most significant down
      set bits [split $bus ,]
      set bit [llength $bits]
      foreach net $bits {
        dict set pins($tag,$cell) "$pin\[[incr bit -1]\]" [net_name $net]
      }
    } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
      dict set pins($tag,$cell) $pin [net_name $net]
    } elseif {[regexp {^\s*\);} $line]} {
      set cell ""
    }
  }
  close $channel

  foreach port $inputs($tag) {
    set driver($tag,$port) [list port $port]
  }
  foreach cell $cells($tag) {
    dict for {pin net} $pins($tag,$cell) {
      if {[is_output $type($tag,$cell) $pin]} {
        set driver($tag,$net) [list $cell $pin]
      }
    }
  }
  utl::report "ECO: $file, [llength $cells($tag)] cells"
}

# Pins of one group (A1, A2) commute, and so do the single-letter inputs of the plain AND, OR and XOR
# families; other inputs keep their places.
proc cones::input_groups {cell_type cell_pins} {
  set groups [dict create]
  set symmetric [regexp {^(N?AND|N?OR|XN?OR|MAJ)\d|^\$_(N?AND|N?OR|XN?OR)_$} $cell_type]
  foreach pin [lsort [dict keys $cell_pins]] {
    if {[is_output $cell_type $pin]} {
      continue
    }
    if {[regexp {^([A-Z]+)\d+$} $pin -> letter]} {
      dict lappend groups $letter $pin
    } elseif {$symmetric} {
      dict lappend groups all $pin
    } else {
      dict lappend groups $pin $pin
    }
  }
  return [dict values $groups]
}

# Structural number of a net: equal numbers mean the same gates over the same boundary pins.
proc cones::number {tag net} {
  variable ids
  variable type
  variable pins
  variable driver
  variable number
  if {[info exists number($tag,$net)]} {
    return $number($tag,$net)
  }
  if {![info exists driver($tag,$net)]} {
    set key [list undriven $net]
  } else {
    lassign $driver($tag,$net) cell pin
    if {$cell eq "port"} {
      set key [list port $pin]
    } elseif {[is_boundary $type($tag,$cell)]} {
      set key [list boundary [register_name $cell] $pin]
    } elseif {[family $type($tag,$cell)] eq "BUF"} {
      # synthesis buffers and sizes by its own timing of the whole design, so buffers are passed
      # through, and gates are compared by function, whatever their size and Vt
      set number($tag,$net) [number $tag [dict get $pins($tag,$cell) A]]
      return $number($tag,$net)
    } else {
      set key [list [family $type($tag,$cell)] $pin]
      foreach group [input_groups $type($tag,$cell) $pins($tag,$cell)] {
        set numbers {}
        foreach input $group {
          lappend numbers [number $tag [dict get $pins($tag,$cell) $input]]
        }
        lappend key [lsort -integer $numbers]
      }
    }
  }
  if {![dict exists $ids $key]} {
    dict set ids $key [dict size $ids]
  }
  set number($tag,$net) [dict get $ids $key]
  return $number($tag,$net)
}

# cone roots: every input pin of a boundary cell and every output port, with the number of its net
proc cones::roots {tag} {
  variable type
  variable pins
  variable cells
  variable outputs
  set roots [dict create]
  foreach cell $cells($tag) {
    if {![is_boundary $type($tag,$cell)]} {
      continue
    }
    dict for {pin net} $pins($tag,$cell) {
      if {![is_output $type($tag,$cell) $pin]} {
        dict set roots [list $cell $pin] [list $net [number $tag $net]]
      }
    }
  }
  foreach port $outputs($tag) {
    dict set roots [list port $port] [list $port [number $tag $port]]
  }
  return $roots
}

proc cones::family {master_name} {
  if {![regexp {^(.*?)x[0-9]} $master_name -> family]} {
    return $master_name
  }
  return $family
}

# The database net that carries an old netlist's net: the output of the instance of the same name
# when the database still has it with the same function, or an input port's own net. A cone that
# reads a port takes it ahead of the hold buffers on the port's old path, which then go with that
# path, so that hold is repaired again only on the branches that need it.
proc cones::db_net {net} {
  variable driver
  variable type
  set block [ord::get_db_block]
  if {![info exists driver(old,$net)]} {
    return NULL
  }
  lassign $driver(old,$net) cell pin
  if {$cell eq "port"} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      return NULL
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    return NULL
  }
  if {![is_boundary $type(old,$cell)] && [family [[$inst getMaster] getName]] ne [family $type(old,$cell)]} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# old nets by structural number, for the gates that can be kept
proc cones::old_nets {} {
  variable number
  variable driver
  foreach key [array names driver old,*] {
    number old [string range $key 4 end]
  }
  set nets [dict create]
  foreach key [array names number old,*] {
    dict lappend nets $number($key) [string range $key 4 end]
  }
  return $nets
}

# The database net for a net of the new netlist: an old net of the same structure where the
# database has one, else a copy of its gate, whose inputs are found in the same way.
proc cones::build {net} {
  variable number
  variable driver
  variable type
  variable pins
  variable built
  variable old_by_number
  variable added
  set id [number new $net]
  if {[dict exists $built $id]} {
    return [dict get $built $id]
  }
  if {[dict exists $old_by_number $id]} {
    foreach old [dict get $old_by_number $id] {
      set db_net [db_net $old]
      if {$db_net ne "NULL"} {
        set db_net [tap $db_net]
        dict set built $id $db_net
        return $db_net
      }
    }
  }
  if {![info exists driver(new,$net)]} {
    utl::error ECO 2 "net $net of the new netlist has no driver"
  }
  lassign $driver(new,$net) cell pin
  if {$cell eq "port" || [is_boundary $type(new,$cell)]} {
    utl::error ECO 3 "the database has no counterpart of $cell $pin, which bounds the new netlist's cone of $net"
  }

  # a buffer shares its input's number, so it is not copied; repair buffers the copy where it needs to
  if {[family $type(new,$cell)] eq "BUF"} {
    set db_net [build [dict get $pins(new,$cell) A]]
    dict set built $id $db_net
    return $db_net
  }
  set block [ord::get_db_block]
  set name "stray_eco_[llength $added]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $type(new,$cell)] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm $pin] connect $output
  lappend added $inst
  dict set built $id $output
  dict for {input input_net} $pins(new,$cell) {
    if {$input ne $pin} {
      [$inst findITerm $input] connect [build $input_net]
    }
  }
  return $output
}

# A copied cone reads a net of the database through a buffer placed at the net's driver, so that the
# net itself takes one short branch more, whatever the distance to the cone. Without it, stray-5's
# capture_id registers drove the cone across the block and 432 endpoints behind them missed setup at
# SS by up to 295 ps, and its ports met logic without a buffer.
proc cones::tap {net} {
  variable taps
  variable added
  if {[dict exists $taps [$net getName]]} {
    return [dict get $taps [$net getName]]
  }
  set block [ord::get_db_block]
  set name "stray_eco_tap_[dict size $taps]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set place {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set place [[$iterm getInst] getLocation]
    }
  }
  if {$place eq {}} {
    # a port's net: the place of its first load, which release 1.1 put next to the pin
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        set place [[$iterm getInst] getLocation]
        break
      }
    }
  }
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set taps [$net getName] $output
  return $output
}

# Unload a net and remove the gates that then drive nothing, back along their inputs.
proc cones::sweep {nets} {
  variable removed
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set has_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set has_load 1
      }
    }
    if {$has_load} {
      continue
    }
    set keep 0
    foreach inst $drivers {
      if {[$inst isBlock] || [is_boundary [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} {
        set keep 1
      }
    }
    if {$keep} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
          lappend names [$input_net getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
