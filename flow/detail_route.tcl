# no signal wire may reach the M8 and M9 supply mesh
set high_nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[[odb::dbWirePathShape_layer_get $path_shape] getRoutingLevel] > 7} {
        lappend high_nets [$net getName]
      }
    }
  }
}
if {[llength $high_nets]} {
  utl::error FLW 60 "[llength [lsort -unique $high_nets]] nets are routed above M7, such as [lindex $high_nets 0]"
}
