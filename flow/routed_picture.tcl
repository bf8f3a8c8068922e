# Routed layout picture

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)

# Read the routed design
# The viewer cannot read the router's database schema, so it reads the DEF
# that the final step writes together with 6_final.odb.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/6_final.def
puts "routed picture: read $results/6_final.def"
set block [ord::get_db_block]

# Drop the signal and clock wires
# The viewer draws a port only while its net is shown, so the wires are
# removed from the design in memory and the nets stay visible. Nothing is
# written back.
set dropped_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped_wires
  }
}
puts "routed picture: left out the wires of $dropped_wires nets"

# Keep only the M8 supply straps
# The rails and the M5, M6 and M9 straps would cover the cells and macros
# at this scale.
set strap_layer M8
set kept_straps 0
set dropped_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer_name ""
      } else {
        set layer_name [[$box getTechLayer] getName]
      }
      if {$layer_name eq $strap_layer} {
        incr kept_straps
      } else {
        odb::dbSBox_destroy $box
        incr dropped_shapes
      }
    }
  }
}
if {$kept_straps == 0} {
  error "routed picture: no supply strap on $strap_layer"
}
puts "routed picture: kept $kept_straps straps on $strap_layer, left out $dropped_shapes other supply shapes"

# Drop the supply ports
# Their markers would stand in a row across the middle of the strip.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Draw macros, cells, pins and straps
# Display controls work only inside the viewer, so the drawing runs there
# without showing a window.
proc draw_layout {path} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1800 $path
}

file delete -force $::env(PICTURE)
gui::show "draw_layout $::env(PICTURE)" false
if {![file exists $::env(PICTURE)]} {
  error "routed picture: $::env(PICTURE) was not written"
}
puts "routed picture: wrote $::env(PICTURE)"
