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

# Draw cells, macros and pins without the supply grid
# Display controls work only inside the viewer, so the drawing runs there
# without showing a window. The viewer leaves out cells less than a pixel
# tall, so the die is drawn 1,800 pixels wide, about 1.1 pixels a row.
proc draw_layout {path} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1800 $path
}

gui::show "draw_layout $::env(PICTURE)" false
puts "picture: wrote $::env(PICTURE)"
