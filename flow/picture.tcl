# Placed layout picture

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)

# Read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/3_place.def
puts "picture: read $results/3_place.def"

# Draw cells, macros and pins over the upper supply straps
# Display controls work only inside the viewer, so the drawing runs there
# without showing a window.
proc draw_layout {path} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M5 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $path
}

gui::show "draw_layout $::env(PICTURE)" false
puts "picture: wrote $::env(PICTURE)"
