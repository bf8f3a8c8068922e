# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set_thread_count $threads

# Read the kit and the netlist
puts "floorplan: reading [file tail $::env(NETLIST)]"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design malabor_gs

# Snap a coordinate up onto a grid that starts at origin
proc snap_up {value origin grid} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# Snap a coordinate down onto a grid that starts at origin
proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# Lay out die and core
set core_left $core_margin
set core_bottom $core_margin
set core_right [snap_down [expr {$die_width - $core_margin}] $core_left $site_width]
set core_top [snap_down [expr {$die_height - $core_margin}] $core_bottom $row_height]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Lay routing tracks at the kit's pitches
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_track_offset -y_pitch $m4_track_pitch
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Find one store's macros, ordered by bank number
proc find_banks {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {![string match $pattern $name]} {
      error "floorplan: $master instance $name does not match $pattern"
    }
    if {![regexp {.*?(\d+)\D*$} $name -> bank]} {
      error "floorplan: no bank number in $name"
    }
    lappend found [list [scan $bank %d] $inst]
  }
  if {[llength $found] != $count} {
    error "floorplan: found [llength $found] $master macros, expected $count"
  }
  set banks {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend banks [lindex $entry 1]
  }
  return $banks
}

set flow_banks [find_banks $flow_macro $flow_pattern 8]
set sender_banks [find_banks $sender_macro $sender_pattern 4]
set class_banks [find_banks $class_macro $class_pattern 8]

# Size the macros
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flow_master [[lindex $flow_banks 0] getMaster]
set flow_width [expr {double([$flow_master getWidth]) / $dbu}]
set flow_height [expr {double([$flow_master getHeight]) / $dbu}]
set sender_master [[lindex $sender_banks 0] getMaster]
set sender_width [expr {double([$sender_master getWidth]) / $dbu}]
set sender_height [expr {double([$sender_master getHeight]) / $dbu}]
set class_master [[lindex $class_banks 0] getMaster]
set class_width [expr {double([$class_master getWidth]) / $dbu}]

# Find the height of a macro's lowest signal pin
proc lowest_pin {master} {
  set lowest 1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set lowest [expr {min($lowest, ([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2.0)}]
  }
  return [expr {$lowest / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Tell whether a macro edge at y puts its pins on the M4 tracks
# Pins of an upper macro are mirrored across x, so they are counted down
# from its top edge.
proc pins_on_track {y master mirrored} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [lowest_pin $master]
  if {$mirrored} {
    set pin [expr {double([$master getHeight]) / $dbu - $pin}]
  }
  set offset [expr {round(($y + $pin - $::m4_track_offset) * $dbu)}]
  return [expr {$offset % round($::m4_track_pitch * $dbu) == 0}]
}

# Put the macro band on the middle of the core
# Macro edges stay on the row grid, and the search steps a row at a time
# to either side until the macros' pins also lie on the M4 tracks.
set middle [snap_down [expr {$core_bottom + ($core_top - $core_bottom - $flow_height) / 2.0}] \
  $core_bottom $row_height]
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
  set band_bottom [expr {$middle + $step * $row_height}]
  if {[pins_on_track $band_bottom $flow_master 0] && [pins_on_track $band_bottom $sender_master 0] \
      && [pins_on_track $band_bottom $class_master 0]} {
    break
  }
}

# Stack the upper macro of a pair mirrored across x, so that its supply
# stripes face the lower macro's stripes of the same net
set upper_bottom [snap_up [expr {$band_bottom + $sender_height}] $core_bottom $row_height]
while {![pins_on_track $upper_bottom $sender_master 1] || ![pins_on_track $upper_bottom $class_master 1]} {
  set upper_bottom [expr {$upper_bottom + $row_height}]
}
set stack_step [expr {$upper_bottom - $band_bottom}]
puts [format "floorplan: macro band from %.3f um, stacks step %.3f um" $band_bottom $stack_step]

# Place one stack of macros with its pins facing east or west
proc place_stack {stack x y step pins_face} {
  set upper 0
  foreach inst $stack {
    if {$pins_face eq "west"} {
      set orient [expr {$upper ? "MX" : "R0"}]
    } else {
      set orient [expr {$upper ? "R180" : "MY"}]
    }
    set y_inst [expr {$y + $upper * $step}]
    place_macro -macro_name [$inst getName] -location [list $x $y_inst] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-16s %-4s at %8.3f %7.3f  %s" \
      [[$inst getMaster] getName] $orient $x $y_inst [$inst getName]]
    set upper 1
  }
}

# Find where a facing pair ends that starts at x
# The eastern stack stands on the first site at least a channel beyond the
# western stack's pins, and the pair ends at its back, off the site grid.
proc pair_end {x width channel} {
  global core_left site_width
  return [expr {[snap_up [expr {$x + $width + $channel}] $core_left $site_width] + $width}]
}

# Place a pair of stacks whose pins face a shared channel
# A pair starts exactly at the back of the pair before it. A gap of less
# than a site between two backs would leave their obstructions closer than
# the spacing of M1 to M4.
proc place_pair {west_stack east_stack x width channel} {
  global band_bottom stack_step
  set end [pair_end $x $width $channel]
  place_stack $west_stack $x $band_bottom $stack_step east
  place_stack $east_stack [expr {$end - $width}] $band_bottom $stack_step west
  return $end
}

# Split banks into stacks of a given height
proc stacks {banks per_stack} {
  set result {}
  for {set i 0} {$i < [llength $banks]} {incr i $per_stack} {
    lappend result [lrange $banks $i [expr {$i + $per_stack - 1}]]
  }
  return $result
}

# Place the host column and the sender banks from the west edge
set cursor [snap_up [expr {$core_left + $host_width}] $core_left $site_width]
set columns [list [list host $core_left $cursor]]
set start $cursor
lassign [stacks $sender_banks 2] west_stack east_stack
set cursor [place_pair $west_stack $east_stack $cursor $sender_width $sender_channel]
lappend columns [list sender $start $cursor]

# Place flow-state banks 0 to 3 beside them, backs abutting
set start $cursor
foreach {west_stack east_stack} [stacks [lrange $flow_banks 0 3] 1] {
  set cursor [place_pair $west_stack $east_stack $cursor $flow_width $flow_channel]
}
lappend columns [list flow_west $start $cursor]
set centre_left $cursor

# Place the class banks and flow-state banks 4 to 7 from the east edge
# The last class stack ends on the core edge, so that no narrow strip of
# rows is left behind it.
set east_end $core_left
foreach {width channel} [list $flow_width $flow_channel $flow_width $flow_channel \
                             $class_width $class_channel $class_width $class_channel] {
  set east_end [pair_end $east_end $width $channel]
}
set cursor [snap_down [expr {$core_right - ($east_end - $core_left)}] $core_left $site_width]
set centre_right $cursor
set start $cursor
foreach {west_stack east_stack} [stacks [lrange $flow_banks 4 7] 1] {
  set cursor [place_pair $west_stack $east_stack $cursor $flow_width $flow_channel]
}
lappend columns [list flow_east $start $cursor]
set start $cursor
foreach {west_stack east_stack} [stacks $class_banks 2] {
  set cursor [place_pair $west_stack $east_stack $cursor $class_width $class_channel]
}
lappend columns [list class $start $core_right]
set columns [linsert $columns 3 [list centre $centre_left $centre_right]]
set centre_x [expr {($centre_left + $centre_right) / 2.0}]
foreach column $columns {
  lassign $column name left right
  puts [format "floorplan: column %-9s %8.3f to %8.3f, %6.2f um" $name $left $right [expr {$right - $left}]]
}
if {$centre_right - $centre_left < 40.0} {
  error "floorplan: centre column is only [expr {$centre_right - $centre_left}] um wide"
}

# Cut rows around the macros and place taps
# Row pieces narrower than the least channel are dropped, because the tap
# cells would not reach them.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_channel

# Sort bus bits by name and index
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

# Sort the ports onto their edges
set north {}
set south {}
set west {}
set centre_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    clk - rst_n {lappend centre_pins $name}
    hdr_* {lappend north $name}
    gnt_* {lappend south $name}
    axi_* - cpl_* - scan_* {lappend west $name}
    default {error "floorplan: port $name has no edge"}
  }
}
set north [lsort -command bit_order $north]
set south [lsort -command bit_order $south]
set west [lsort -command bit_order $west]

# Put clk and rst_n in the middle of the header pins
set half [expr {[llength $north] / 2}]
set north [concat [lrange $north 0 [expr {$half - 1}]] [lsort $centre_pins] [lrange $north $half end]]

# Place a row of pins centred on x along the north or south edge
# Each pin is a minimum-area shape that ends on the die edge.
proc place_edge_pins {pins x_centre y} {
  global pin_pitch pin_width pin_length edge_pin_layer
  set x [expr {$x_centre - ([llength $pins] - 1) * $pin_pitch / 2.0}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $edge_pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_length]
    set x [expr {$x + $pin_pitch}]
  }
}

# Place header pins over the ingress and grant pins under the grant unit
puts "floorplan: [llength $north] pins north and [llength $south] south, centred on x = [format %.3f $centre_x]"
place_edge_pins $north $centre_x [expr {$die_height - $pin_length / 2.0}]
place_edge_pins $south $centre_x [expr {$pin_length / 2.0}]

# Spread host, completion and scan pins along the west edge
set west_pitch [expr {floor(($core_top - $core_bottom - 4.0) / [llength $west] / 0.048) * 0.048}]
set y [expr {0.012 + round(($core_top - 2.0) / 0.048) * 0.048}]
puts "floorplan: [llength $west] pins west at a pitch of [format %.3f $west_pitch] um"
foreach pin $west {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list [expr {$pin_length / 2.0}] $y] \
    -pin_size [list $pin_length $pin_width]
  set y [expr {$y - $west_pitch}]
}

# Swap flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Save the floorplan
write_db $results/1_floorplan.odb
puts "floorplan: wrote $results/1_floorplan.odb"
