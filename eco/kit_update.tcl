# Kit update ECO

source [file join [file dirname [info script]] .. flow settings.tcl]
set start $::env(ECO_START)
set kit $::env(KIT_UPDATE)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $threads

# Read the frozen database
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
puts "eco: read $start"

# Read the updated kit at both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $kit/lib/[file tail $lib]
}
foreach lib $fast_libs {
  read_liberty -corner fast $kit/lib/[file tail $lib]
}
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Read the constraints and the scaled wire values
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# List each cell's master and place, fillers aside
proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $masters
}

set start_cells [cell_masters]
puts "eco: [dict size $start_cells] cells, taps and macros"

# List a master's width and pin shapes
proc pin_shapes {master} {
  set shapes [list [$master getWidth]]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Legalize the new and changed cells alone, then route their nets again
# The other cells are locked for the placer and unlocked after it. A net is
# routed again where one of its pins is new, moved or reshaped. A swap of Vt
# alone keeps every pin shape, so its wires stay. The caller has started an
# incremental global route before the changes.
set touched [dict create]
proc legalize_and_route {before round} {
  set changed {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Collect the nets to route again
  set nets [dict create]
  foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master place
      if {$place eq [$inst getLocation] && [pin_shapes [$::db findMaster $master]] eq [pin_shapes [$inst getMaster]]} {
        continue
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: $round changed [llength $changed] cells and routes [dict size $nets] nets again"

  # Remove their wires and route them again
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::touched $name 1
  }
  global_route -end_incremental -congestion_report_file $::reports/7_eco_congestion_$round.rpt
  detailed_route -output_drc $::reports/7_eco_route_drc_$round.rpt -verbose 1
}

# Read the banned cells and their swaps
set swaps [dict create]
set listing [open $kit/banned_cells.txt]
while {[gets $listing line] >= 0} {
  dict set swaps [lindex $line 0] [lindex $line 1]
}
close $listing

# Swap each banned instance for its twin
# The twin is the banned cell's LVT copy for a register, and otherwise the
# weakest allowed drive of the same gate and Vt, which mostly has the same
# width.
remove_fillers
global_route -start_incremental
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $swaps $master]} {
    continue
  }
  set twin [dict get $swaps $master]
  if {$twin eq "-"} {
    error "eco: [$inst getName] is a $master, which has no one-for-one swap"
  }
  $inst swapMaster [$db findMaster $twin]
  dict incr swapped "$master -> $twin"
}
set banned_before 0
dict for {pair count} $swapped {
  puts "eco: swapped $count $pair"
  incr banned_before $count
}
puts "eco: $banned_before banned instances swapped"
legalize_and_route $start_cells swaps

# Check every cell against the updated LEF
set allowed [dict create]
foreach lef [glob $kit/lef/*.lef] {
  set file [open $lef]
  foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $file]] {
    dict set allowed $name 1
  }
  close $file
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![dict exists $allowed [$master getName]]} {
    error "eco: [$inst getName] is a [$master getName], which the updated kit lacks"
  }
}

# Extract the routed wires with the scaled rules, for both corners
proc extract_scaled {spef} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Time the swapped layout with the scaled wires
# The banned cells have no timing in the updated kit, so the frozen layout
# is timed once they are swapped.
extract_scaled $results/7_eco_swapped.spef
report_corners swapped $reports/7_eco_swapped.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_swapped_limits.rpt

# Repair limits, setup and hold with sizing and a few buffers
# Setup repair may only size cells, swap like pins and add buffers, so that
# every cell of the frozen layout stays in place and the logic keeps its
# form. The margins are small, because the stage times the same extraction
# as sign-off.
set eco_setup_margin 5
set eco_hold_margin 3
set swapped_cells [cell_masters]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer,vt_swap"

# Repair hold only where an end misses its margin
# Once started, hold repair also pads the ends that meet it narrowly, which
# the update does not call for.
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
legalize_and_route $swapped_cells repair

# Fill every row again and connect the supplies
filler_placement $filler_cells
global_connect
check_placement

# Save the ECO database ahead of its extraction
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results/7_eco.v
puts "eco: wrote $results/7_eco.odb, 7_eco.def and 7_eco.v"

# Check the routed wires
drt::check_drc -output_file $reports/7_eco_drc.rpt

# Time the ECO layout with the scaled wires
extract_scaled $results/7_eco.spef
report_corners eco $reports/7_eco.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/7_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_limits.rpt

# Compare every cell with the frozen layout
# Counts and shares leave out taps, fillers and macros. A swapped cell that
# repair resized again counts as resized, and one that moved counts as part
# of its swap.
set cells 0
set added 0
set resized 0
set moved {}
set moved_beyond 0
set slvt 0
set banned_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set frozen [dict exists $start_cells $name]
  if {$frozen} {
    lassign [dict get $start_cells $name] old place
    set swap [dict exists $swaps $old]
    if {$place ne [$inst getLocation]} {
      lappend moved $name
      if {!$swap} {
        incr moved_beyond
      }
    }
  }
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[dict exists $swaps [$master getName]]} {
    incr banned_after
  }
  if {!$frozen} {
    incr added
  } elseif {$old ne [$master getName] && !($swap && [dict get $swaps $old] eq [$master getName])} {
    incr resized
  }
}

# Write the moved cells, which sign-off's frozen placement must list
set listing [open $reports/7_eco_moved.txt w]
foreach name $moved {
  puts $listing "$name [lindex [dict get $start_cells $name] 0] [[[$block findInst $name] getMaster] getName]"
}
close $listing

# Write the summary
set changed [expr {$added + $resized + $moved_beyond}]
set summary [open $reports/7_eco_summary.rpt w]
foreach {label value} [list \
    "cells" $cells \
    "banned instances before" $banned_before \
    "banned instances after" $banned_after \
    "cells added" $added \
    "cells resized, swaps aside" $resized \
    "frozen cells moved" [llength $moved] \
    "nets routed again" [dict size $touched]] {
  puts $summary [format "%-32s %8d" $label $value]
  puts "eco: $label $value"
}
puts $summary [format "%-32s %8.3f" "changed, swaps aside (%)" [expr {100.0 * $changed / $cells}]]
puts $summary [format "%-32s %8.1f" "SLVT cells (%)" [expr {100.0 * $slvt / $cells}]]
close $summary
puts "eco: [format %.3f [expr {100.0 * $changed / $cells}]]% of the cells changed beyond the swaps"
puts "eco: [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells are SLVT"
if {$banned_after > 0} {
  error "eco: $banned_after banned instances remain"
}
