# signals on M2 to M7, the clock tree from M4 up, nothing on the M8 and M9 supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the scan controls are repaired here on placement parasitics, since repair after routing would reroute
# their nets for every repeater it adds
source [file join [file dirname [info script]] scan_controls.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# the flow's own repair after global routing times the functional mode as sign-off does, with the scan
# controls held low; the route gate then repairs hold with them free and in the shift mode
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
