read_db $::env(IMAGE_DB)

# the view is drawn in a gui session of its own, without a window
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  # the supply mesh on M8 and M9 and the dense M5 to M7 routing would cover the macros and channels
  if {[info exists ::env(IMAGE_LOW_LAYERS)]} {
    foreach layer {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Misc/Instances/*" visible false
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}] $::env(IMAGE_PNG)
} false
