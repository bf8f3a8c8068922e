# Floorplan of the 2:1 outline

source [file join [file dirname [info script]] .. kit2 settings.tcl]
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
puts [format "floorplan: die %.3f x %.3f um, ratio %.4f, core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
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

set banks(flow) [find_banks $flow_macro $flow_pattern 8]
set banks(sender) [find_banks $sender_macro $sender_pattern 4]
set banks(class) [find_banks $class_macro $class_pattern 8]

# Size the macros
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach group {flow sender class} {
  set bank_master($group) [[lindex $banks($group) 0] getMaster]
  set bank_width($group) [expr {double([$bank_master($group) getWidth]) / $dbu}]
  set bank_height($group) [expr {double([$bank_master($group) getHeight]) / $dbu}]
}
set bank_channel(flow) $flow_channel
set bank_channel(sender) $sender_channel
set bank_channel(class) $class_channel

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
proc pins_on_track {y master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set offset [expr {round(($y + [lowest_pin $master] - $::m4_track_offset) * $dbu)}]
  return [expr {$offset % round($::m4_track_pitch * $dbu) == 0}]
}

# Find a band's bottom edge a row at a time from a start, in one direction,
# until the pins of every given master lie on the M4 tracks
proc band_edge {start direction masters} {
  for {set step 0} {$step <= 8} {incr step} {
    set y [expr {$start + $direction * $step * $::row_height}]
    set on_track 1
    foreach master $masters {
      if {![pins_on_track $y $master]} {
        set on_track 0
      }
    }
    if {$on_track} {
      return $y
    }
  }
  error "floorplan: no band edge within eight rows of $start puts the macro pins on the M4 tracks"
}

# Put the north band against the core's north edge
set north_bottom [band_edge [snap_down [expr {$core_top - $bank_height(flow)}] $core_bottom $row_height] -1 \
  [list $bank_master(flow)]]
set north_top [expr {$north_bottom + $bank_height(flow)}]

# Put the south band against the core's south edge
set south_bottom [band_edge $core_bottom 1 [list $bank_master(sender) $bank_master(class)]]
set south_top [expr {$south_bottom + max($bank_height(sender), $bank_height(class))}]
puts [format "floorplan: north band %.3f to %.3f um, south band %.3f to %.3f um, channel %.3f um" \
  $north_bottom $north_top $south_bottom $south_top [expr {$north_bottom - $south_top}]]

# Place one macro with its pins facing east or west
proc place_bank {inst x y pins_face} {
  set orient [expr {$pins_face eq "west" ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-16s %-4s at %8.3f %7.3f  %s" \
    [[$inst getMaster] getName] $orient $x $y [$inst getName]]
}

# Find where a facing pair ends that starts at x
# The eastern macro stands on the first site at least a channel beyond the
# western macro's pins, and the pair ends at its back, off the site grid.
proc pair_end {x width channel} {
  global core_left site_width
  return [expr {[snap_up [expr {$x + $width + $channel}] $core_left $site_width] + $width}]
}

# Place a group's banks as facing pairs from x, backs abutting, and give
# the end of the last pair
proc place_pairs {group x y} {
  global banks bank_width bank_channel
  foreach {west east} $banks($group) {
    set end [pair_end $x $bank_width($group) $bank_channel($group)]
    place_bank $west $x $y east
    place_bank $east [expr {$end - $bank_width($group)}] $y west
    set x $end
  }
  return $x
}

# Give the width of a group's pairs
proc group_width {group} {
  global banks bank_width bank_channel core_left
  set end $core_left
  foreach {west east} $banks($group) {
    set end [pair_end $end $bank_width($group) $bank_channel($group)]
  }
  return [expr {$end - $core_left}]
}

# Place an east group so that its last pair ends within a site of the
# core's east edge, and give its start
proc place_east {group y} {
  global core_left core_right site_width
  set start [snap_down [expr {$core_right - [group_width $group]}] $core_left $site_width]
  place_pairs $group $start $y
  return $start
}

# Place the north band: host column, flow-state banks 0 to 3, centre,
# flow-state banks 4 to 7
set regions {}
set host_right [snap_up [expr {$core_left + $host_width}] $core_left $site_width]
set saved $banks(flow)
set banks(flow) [lrange $saved 0 3]
set north_centre_left [place_pairs flow $host_right $north_bottom]
set banks(flow) [lrange $saved 4 7]
set north_centre_right [place_east flow $north_bottom]
set banks(flow) $saved
lappend regions [list host $core_left $north_bottom $host_right $core_top]
lappend regions [list flow_west $host_right $north_bottom $north_centre_left $core_top]
lappend regions [list north_centre $north_centre_left $north_bottom $north_centre_right $core_top]
lappend regions [list flow_east $north_centre_right $north_bottom $core_right $core_top]

# Place the south band: one group from the west edge, the centre, one group
# ending on the east edge
lassign $south_groups south_west south_east
set south_centre_left [place_pairs $south_west $core_left $south_bottom]
set south_centre_right [place_east $south_east $south_bottom]
lappend regions [list "${south_west}_group" $core_left $core_bottom $south_centre_left $south_top]
lappend regions [list south_centre $south_centre_left $core_bottom $south_centre_right $south_top]
lappend regions [list "${south_east}_group" $south_centre_right $core_bottom $core_right $south_top]
lappend regions [list channel $core_left $south_top $core_right $north_bottom]

# Report the regions and write them for the placement report
set region_file [open $results/regions.txt w]
puts $region_file "# region x_min y_min x_max y_max (um), from outline2to1/floorplan.tcl"
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  puts [format "floorplan: region %-14s %8.3f %8.3f to %8.3f %8.3f, %6.2f x %6.2f um" \
    $name $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  puts $region_file [format "%s %.3f %.3f %.3f %.3f" $name $x0 $y0 $x1 $y1]
}
close $region_file
foreach {name left right} [list north_centre $north_centre_left $north_centre_right \
                               south_centre $south_centre_left $south_centre_right] {
  if {$right - $left < 40.0} {
    error "floorplan: $name is only [expr {$right - $left}] um wide"
  }
}
if {$north_bottom - $south_top < 15.12} {
  error "floorplan: the channel between the bands is only [expr {$north_bottom - $south_top}] um tall"
}

# Cut rows around the macros and place taps
# Row pieces narrower than the tap step's least width are dropped, because
# the tap cells would not reach them.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_cut_min_width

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

# Place header pins over the ingress in the north centre and grant pins
# under the grant unit in the south centre
set north_x [expr {($north_centre_left + $north_centre_right) / 2.0}]
set south_x [expr {($south_centre_left + $south_centre_right) / 2.0}]
puts [format "floorplan: %d pins north centred on x = %.3f, %d south centred on x = %.3f" \
  [llength $north] $north_x [llength $south] $south_x]
place_edge_pins $north $north_x [expr {$die_height - $pin_length / 2.0}]
place_edge_pins $south $south_x [expr {$pin_length / 2.0}]

# Spread host, completion and scan pins along the west edge of the host
# column, which the north band bounds
set west_top [expr {$core_top - 2.0}]
set west_bottom [expr {$north_bottom + 2.0}]
set west_pitch [expr {floor(($west_top - $west_bottom) / [llength $west] / 0.048) * 0.048}]
if {$west_pitch < $pin_pitch} {
  error "floorplan: [llength $west] west pins need a pitch of $pin_pitch um, the host column gives $west_pitch"
}
set y [expr {0.012 + round(($west_top - 0.012) / 0.048) * 0.048}]
puts [format "floorplan: %d pins west from y = %.3f at a pitch of %.3f um" [llength $west] $y $west_pitch]
foreach pin $west {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list [expr {$pin_length / 2.0}] $y] \
    -pin_size [list $pin_length $pin_width]
  set y [expr {$y - $west_pitch}]
}

# Swap flops for scan flops
source [file join [file dirname [info script]] .. flow scan_swap.tcl]

# Save the floorplan
write_db $results/1_floorplan.odb
puts "floorplan: wrote $results/1_floorplan.odb"
