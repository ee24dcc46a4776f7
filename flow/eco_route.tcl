# detailed routing of the timing ECO, from the edited database that flow/eco.tcl writes
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_4_eco_edit.sdc
set block [ord::get_db_block]

# The clock nets with a non-default rule lose their wires and are routed again from their guides: with
# their routed wires in place, detailed routing of eco-11 and of the first ECO on route-12 stayed at 230
# to 280 violations, most of them M1 and M2 spacings (in eco-11 between the rails and the gated clocks'
# root nets, which the edit did not touch), while the flow's own detailed routing, which routes them from
# guides, ended clean; with them routed again, eco-12 converged to none.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ndr_nets
  }
}
utl::report "ECO routing: $ndr_nets clock nets with a non-default rule lose their wires"

# On a routed database the router's first pass searches and repairs every worker box with the wires in
# place, and a pin whose wire reaches into a box that holds none of the pin's access points stops it
# with DRT-1231, on nets that the ECO did not touch (eco-8: a scan-enable pin of a blend register, its
# net unchanged). Each such net loses its wire too and routing starts again, at most three times.
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
      -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set nets [dict create]
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 71 "ECO routing: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] $net
  }
  if {[dict size $nets] == 0 || [incr attempt] > 3} {
    utl::error FLW 72 "ECO routing failed after $attempt restarts: $message"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "ECO routing: restart $attempt after DRT-1231, [dict size $nets] nets lose their wires ([join [dict keys $nets] {, }])"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source [file join [file dirname [info script]] detail_route.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
