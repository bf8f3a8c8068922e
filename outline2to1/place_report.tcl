# Placement report by region

source [file join [file dirname [info script]] .. kit2 settings.tcl]
set database $::env(REPORT_DB)
set regions_file $::env(REPORT_REGIONS)
set out $::env(REPORT_OUT)
file mkdir $out
set_thread_count $threads

# Read the placement at the slow corner
read_db $database
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "place report: read $database"

# Read the regions, one per line: name x_min y_min x_max y_max in um
set regions {}
set file [open $regions_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "place report: cannot read region line '$line' of $regions_file"
  }
  lappend regions $line
}
close $file
if {[llength $regions] == 0} {
  error "place report: $regions_file holds no region"
}

# Route globally for congestion and wire estimates
# The global router logs the total wire length.
file delete -force $out/congestion.rpt
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# Collect setup slack at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_paths.rpt

# Estimate power at the slow corner and the static IR drop of each rail
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_power_activity -input -activity $input_activity
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power > $out/power.rpt
set power ""
set file [open $out/power.rpt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "Total" && [llength $line] >= 5} {
    set power [expr {1e3 * [lindex $line 4]}]
  }
}
close $file
if {$power eq ""} {
  error "place report: no total in $out/power.rpt"
}
set_pdnsim_net_voltage -net VDD -voltage $slow_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drop [dict create]
foreach net {VDD VSS} {
  file delete -force $out/ir_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/ir_$net.csv
  set file [open $out/ir_$net.csv]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] 5]
    set worst [expr {max($worst, $net eq "VDD" ? $slow_voltage - $voltage : $voltage)}]
  }
  close $file
  dict set drop $net [expr {100.0 * $worst / $slow_voltage}]
}

# Count cells, taps and the buffers that placement's repair added
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set repair_buffers 0
set port_buffers 0
set enable_buffers 0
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
  set name [$inst getName]
  if {[regexp {^(input|output)\d+$} $name]} {
    incr port_buffers
  } elseif {[regexp {^scan_en} $name]} {
    incr enable_buffers
  } elseif {[regexp {^(wire|split|rebuffer|max_cap|max_length|load_slew|fanout)\d*} $name]} {
    incr repair_buffers
  }
}

# Sum cell area and row area in each region
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, double(min($a1, $b1) - max($a0, $b0)))}]
}
set region_cells [dict create]
set region_rows [dict create]
foreach region $regions {
  dict set region_cells [lindex $region 0] 0.0
  dict set region_rows [lindex $region 0] 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set area [expr {[overlap [$box xMin] [$box xMax] [expr {$x0 * $dbu}] [expr {$x1 * $dbu}]] \
      * [overlap [$box yMin] [$box yMax] [expr {$y0 * $dbu}] [expr {$y1 * $dbu}]] / $dbu / $dbu}]
    dict set region_rows $name [expr {[dict get $region_rows $name] + $area}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      dict set region_cells $name [expr {[dict get $region_cells $name] + $area}]
      break
    }
  }
}

# Count the congested gcells of each region by direction
set region_overflow [dict create]
foreach region $regions {
  dict set region_overflow [lindex $region 0] {0 0}
}
set file [open $out/congestion.rpt]
set direction ""
while {[gets $file line] >= 0} {
  regexp {violation type: (Horizontal|Vertical)} $line -> direction
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> bx0 by0 bx1 by1]} {
    set x [expr {($bx0 + $bx1) / 2}]
    set y [expr {($by0 + $by1) / 2}]
    foreach region $regions {
      lassign $region name x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lassign [dict get $region_overflow $name] horizontal vertical
        if {$direction eq "Horizontal"} {
          incr horizontal
        } else {
          incr vertical
        }
        dict set region_overflow $name [list $horizontal $vertical]
        break
      }
    }
  }
}
close $file

# Write the report
set report [open $out/place.rpt w]
puts $report "Placement report of $database"
puts $report ""
puts $report [format "%-34s %12.1f" "setup WNS at SS (ps)" $wns]
puts $report [format "%-34s %12.1f" "setup TNS at SS (ps)" $tns]
puts $report [format "%-34s %12.2f" "power at SS, 20% inputs (mW)" $power]
puts $report [format "%-34s %12.2f" "IR drop estimate, VDD (%)" [dict get $drop VDD]]
puts $report [format "%-34s %12.2f" "IR drop estimate, VSS (%)" [dict get $drop VSS]]
puts $report [format "%-34s %12.1f" "core area (um2)" $core_area]
puts $report [format "%-34s %12.1f" "cell and tap area (um2)" $cell_area]
puts $report [format "%-34s %12.2f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-34s %12d" "standard cells and taps" $cells]
puts $report [format "%-34s %12d" "repair buffers" $repair_buffers]
puts $report [format "%-34s %12d" "port buffers" $port_buffers]
puts $report [format "%-34s %12d" "scan enable buffers" $enable_buffers]
puts $report ""
puts $report [format "%-16s %10s %10s %8s %10s %10s" region rows_um2 cells_um2 density h_gcells v_gcells]
foreach region $regions {
  set name [lindex $region 0]
  set rows [dict get $region_rows $name]
  set cells_area [dict get $region_cells $name]
  lassign [dict get $region_overflow $name] horizontal vertical
  puts $report [format "%-16s %10.1f %10.1f %7.1f%% %10d %10d" $name $rows $cells_area \
    [expr {$rows > 0 ? 100.0 * $cells_area / $rows : 0.0}] $horizontal $vertical]
}
close $report

# Show the report
set file [open $out/place.rpt]
puts [read $file]
close $file
