# Placement report

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $threads

# Read the placement and the constraints
read_db $results/3_place.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "place report: read $results/3_place.odb"

# Route globally for congestion and wire estimates
file delete -force $reports/congestion.rpt
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# Collect setup slack at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.rpt

# Estimate the static IR drop of each rail, fed along the M9 straps
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_power_activity -input -activity $input_activity
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power > $reports/power.rpt
set_pdnsim_net_voltage -net VDD -voltage $slow_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drop [dict create]
foreach net {VDD VSS} {
  file delete -force $reports/ir_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
  set file [open $reports/ir_$net.csv]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] 5]
    set worst [expr {max($worst, $net eq "VDD" ? $slow_voltage - $voltage : $voltage)}]
  }
  close $file
  dict set drop $net [expr {100.0 * $worst / $slow_voltage}]
}

# Measure utilization as cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Find the macro columns
set columns [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $flow_macro $sender_macro $class_macro]} {
    continue
  }
  set box [$inst getBBox]
  set column $master
  if {$master eq $flow_macro} {
    set column [expr {[$box xMin] < ([$core xMin] + [$core xMax]) / 2 ? "flow_west" : "flow_east"}]
  }
  if {![dict exists $columns $column]} {
    dict set columns $column [list [$box xMin] [$box xMax] [$box dx]]
  }
  lassign [dict get $columns $column] left right width
  dict set columns $column [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}] $width]
}
lassign [dict get $columns $sender_macro] sender_left sender_right sender_width
lassign [dict get $columns flow_west] flow_west_left flow_west_right flow_width
lassign [dict get $columns flow_east] flow_east_left flow_east_right
lassign [dict get $columns $class_macro] class_left class_right class_width
set regions [list \
  host [list [$core xMin] $sender_left] \
  sender [list $sender_left $sender_right] \
  "flow 0-3" [list $flow_west_left $flow_west_right] \
  centre [list $flow_west_right $flow_east_left] \
  "flow 4-7" [list $flow_east_left $flow_east_right] \
  class [list $flow_east_right [$core xMax]]]

# Cut each bank group through its macro nearest the centre
set cuts [list \
  "sender banks" [expr {$sender_right - $sender_width / 2}] \
  "flow banks 0-3" [expr {$flow_west_right - $flow_width / 2}] \
  "flow banks 4-7" [expr {$flow_east_left + $flow_width / 2}] \
  "class banks" [expr {$class_left + $class_width / 2}]]

# Read the overflow of each congested gcell
set overflows {}
if {[file exists $reports/congestion.rpt]} {
  set file [open $reports/congestion.rpt]
  set direction ""
  while {[gets $file line] >= 0} {
    if {[regexp {violation type: (Horizontal|Vertical)} $line -> direction]} {
      continue
    }
    if {[regexp {congestion:(\d+)} $line -> congestion]} {
      continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend overflows [list $direction $congestion [expr {$x0 * $dbu}] [expr {$x1 * $dbu}]]
    }
  }
  close $file
}

# Count free tracks and routed wires of each horizontal layer across a cut
proc cut_usage {x layer_name} {
  global block
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} {
      continue
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend blocked [list [$box yMin] [$box yMax]]
        break
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {[$wire xMin] <= $x && [$wire xMax] >= $x} {
          lappend blocked [list [expr {[$wire yMin] - $margin}] [expr {[$wire yMax] + $margin}]]
        }
      }
    }
  }
  set core [$block getCoreArea]
  set free 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set open 1
    foreach span $blocked {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  set used [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $layer && [$box xMin] < $x && [$box xMax] > $x} {
        dict set used "[$net getId] [$box yMin]" 1
      }
    }
  }
  return [list [dict size $used] $free]
}

# Write the report
set report [open $reports/place.rpt w]
puts $report "Placement report of [file tail $results]"
puts $report ""
puts $report [format "%-34s %12.1f" "setup WNS at SS (ps)" $wns]
puts $report [format "%-34s %12.1f" "setup TNS at SS (ps)" $tns]
puts $report [format "%-34s %12.1f" "core area (um2)" $core_area]
puts $report [format "%-34s %12.1f" "cell and tap area (um2)" $cell_area]
puts $report [format "%-34s %12.1f" "macro area (um2)" $macro_area]
puts $report [format "%-34s %12.1f" "utilization (%)" $utilization]
puts $report [format "%-34s %12d" "standard cells" $cells]
puts $report [format "%-34s %12.1f" "SLVT share of cells (%)" [expr {100.0 * $slvt_cells / max($cells, 1)}]]
puts $report [format "%-34s %12.2f" "IR drop estimate, VDD (%)" [dict get $drop VDD]]
puts $report [format "%-34s %12.2f" "IR drop estimate, VSS (%)" [dict get $drop VSS]]
puts $report ""
puts $report "Global-route overflow by column (gcell tracks short)"
puts $report [format "%-12s %9s %9s %10s %10s" column from_um to_um horizontal vertical]
foreach {name span} $regions {
  lassign $span left right
  set horizontal 0
  set vertical 0
  foreach entry $overflows {
    lassign $entry direction congestion x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    if {$middle < $left || $middle >= $right} {
      continue
    }
    if {$direction eq "Horizontal"} {
      incr horizontal $congestion
    } else {
      incr vertical $congestion
    }
  }
  puts $report [format "%-12s %9.2f %9.2f %10d %10d" $name [expr {$left / $dbu}] [expr {$right / $dbu}] $horizontal $vertical]
}
puts $report ""
puts $report "Wires across each cut, global routes against free tracks"
puts $report [format "%-16s %9s %12s %12s %12s %10s" cut x_um M2 M4 M6 overflow]
foreach {name x} $cuts {
  set row [format "%-16s %9.2f" $name [expr {$x / $dbu}]]
  foreach layer {M2 M4 M6} {
    lassign [cut_usage $x $layer] used free
    append row [format " %12s" "$used/$free"]
  }
  set overflow 0
  foreach entry $overflows {
    lassign $entry direction congestion x0 x1
    if {$direction eq "Horizontal" && $x0 <= $x && $x1 > $x} {
      incr overflow $congestion
    }
  }
  append row [format " %10d" $overflow]
  puts $report $row
}
close $report

# Show the report
set file [open $reports/place.rpt]
puts [read $file]
close $file
