# Functional ECO: the unscheduled-flag counter

source [file join [file dirname [info script]] .. kit2 settings.tcl]
source [file join [file dirname [info script]] .. eco timing.tcl]
set start $::env(ECO1_START)
set patch $::env(ECO1_PATCH)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set eco_threads $::env(ECO1_THREADS)
set_thread_count $eco_threads

# Targets of the change, in ps
# New paths from axi_clk registers keep the clock pin offset budget of the
# start: hold at FF at least 24 ps and setup at SS at least 82 ps beyond the
# specification's uncertainty. Repair adds a margin to both.
set cross_hold_extra 28
set cross_setup_extra 92
set hold_margin 10
set setup_margin 5
set change_limit 433

# Read the start database
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco1: read $start"

# Read the corners and constraints as the level's route stage does
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set sram_clock_pins {}
foreach master $macro_masters {
  foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend sram_clock_pins {*}[get_pins -of_objects $macro -filter "is_clock"]
  }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# List each cell's master and place, fillers aside
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_cells [cell_places]
set start_dont_touch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend start_dont_touch $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend start_dont_touch $net
  }
}
puts "eco1: [dict size $start_cells] start cells, [llength $start_dont_touch] do-not-touch objects"

# Commands of the patch file
set new_cells [dict create]
set touched [dict create]
set reopened [dict create]
proc eco1_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  odb::dbNet_create $::block $name
}
proc eco1_cell {name master x y kind} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot make $name"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  dict set ::new_cells [$inst getName] $kind
}
proc eco1_join {inst pin name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  # Open a do-not-touch net for the join and mark it to close again
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::reopened [$net getName] $net
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  if {[$term getNet] ne "NULL"} {
    dict set ::touched [[$term getNet] getName] 1
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}
proc eco1_pin {name pin net} {
  eco1_join [$::block findInst $name] $pin $net
}
proc eco1_move {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![dict exists $::start_cells [$inst getName]]} {
    error "eco1: no start cell $name"
  }
  eco1_join $inst $pin $net
}

# Apply the patch
remove_fillers
source $patch
global_connect
dict for {name net} $reopened {
  $net setDoNotTouch 1
}
puts "eco1: [dict size $new_cells] new cells, [dict size $touched] nets touched, do-not-touch opened and set again on [dict size $reopened] nets: [dict keys $reopened]"

# Free sites left and right of each new cell, which a trial may set
set padding [expr {[info exists ::env(ECO1_PADDING)] && $::env(ECO1_PADDING) ne "" ? $::env(ECO1_PADDING) : 0}]
puts "eco1: $padding free sites beside each new cell"

# Legalize the new cells with every start cell locked
proc legalize_new {} {
  if {$::padding > 0} {
    set_placement_padding -instances [lmap name [dict keys $::new_cells] {$::block findInst $name}] \
      -left $::padding -right $::padding
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new
puts "eco1: legalized the new cells"

# Hold every start cell and net for repair, so that only the new logic changes
proc hold_start {hold} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
      $inst setDoNotTouch $hold
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::touched [$net getName]] && [string match eco1_* [$net getName]] == 0} {
      $net setDoNotTouch $hold
    }
  }
  if {!$hold} {
    foreach object $::start_dont_touch {
      $object setDoNotTouch 1
    }
  }
}

# Add the new cells that repair made to the patch's list
proc note_repair {kind} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] && ![dict exists $::new_cells $name] && ![[$inst getMaster] isFiller]} {
      dict set ::new_cells $name $kind
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set ::touched [$net getName] 1
        }
      }
      incr count
    }
  }
  return $count
}

# Repair the new paths
# The paths from axi_clk registers get a wider uncertainty for repair
# alone, so that they keep the start's clock pin offset budget. The
# specification's uncertainty is 8 ps for hold and 36 ps for setup.
proc repair_new {round} {
  set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold [expr {8 + $::cross_hold_extra}]
  set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup [expr {36 + $::cross_setup_extra}]
  hold_start 1
  repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
  puts "eco1: $round repair_design added [note_repair {repair buffer}] cells"
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  puts "eco1: $round setup repair added [note_repair {repair buffer}] cells"
  repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
  puts "eco1: $round hold repair added [note_repair {hold buffer}] cells"
  hold_start 0
  unset_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold
  unset_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup
  legalize_new
}

# Remove a net's wire and mark it for the incremental global route
proc clear_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # Join anew a pin of a cell that may change, so that the router sees the net
  foreach term [$net getITerms] {
    if {![[$term getInst] isDoNotTouch]} {
      $term disconnect
      $term connect $net
      return
    }
  }
  error "eco1: net [$net getName] has no pin of a cell that may change"
}

# Route again every net that the change touched
proc route_touched {round} {
  global_route -start_incremental
  set nets {}
  dict for {name -} $::touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  set listing [open $::reports/7_eco_rerouted_$round.txt w]
  foreach net $nets {
    set reopen [$net isDoNotTouch]
    $net setDoNotTouch 0
    clear_net $net
    $net setDoNotTouch $reopen
    puts $listing [$net getName]
  }
  close $listing
  puts "eco1: $round routes [llength $nets] nets again"
  global_route -end_incremental -congestion_report_file $::reports/7_eco_congestion_$round.rpt
  set drc_file $::reports/7_eco_route_drc_$round.rpt
  for {set try 1} {$try <= 3} {incr try} {
    if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
      puts "eco1: detailed route stopped: $message"
      set faulty {}
      foreach word [regexp -all -inline {[^\s,()'"]+} $message] {
        set net [$::block findNet [string map {\\ ""} $word]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend faulty $net
        }
      }
      if {[llength $faulty] == 0} {
        error "eco1: detailed route stopped on no net that could be routed again"
      }
      global_route -start_incremental
      foreach net [lsort -unique $faulty] {
        clear_net $net
      }
      global_route -end_incremental
      continue
    }
    set faults [check_wiring]
    drt::check_drc -output_file $drc_file
    set reader [open $drc_file]
    set violations [regexp -all -line {^violation type} [read $reader]]
    close $reader
    puts "eco1: $round route, try $try: $faults wiring faults, $violations rule violations"
    if {$faults == 0 && $violations == 0} {
      return
    }
    error "eco1: the $round route left $faults wiring faults and $violations rule violations, see $drc_file"
  }
  error "eco1: the $round route stopped three times"
}

# Count open wiring, which the router reports as unrouted nets
proc check_wiring {} {
  set open 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr open
    }
  }
  return $open
}

# Time the routed layout as sign-off extracts it
proc time_routed {tag} {
  extract_for_timing $::platform_dir/rcx_patterns.rules $::platform_dir/setRC.tcl $::results/7_eco_$tag.spef
  report_corners eco1 $::reports/7_eco_$tag.rpt
  foreach scene [sta::scenes] {
    set worst([$scene name],min) [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set worst([$scene name],max) [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  }
  set hold $worst(fast,min)
  set setup $worst(slow,max)
  set cross_hold [cross_slack min fast]
  set cross_setup [cross_slack max slow]
  puts [format "eco1: %s setup %.1f ps at SS, hold %.1f ps at FF, axi_clk to clk hold %.1f ps and setup %.1f ps" \
    $tag $setup $hold $cross_hold $cross_setup]
  return [list $setup $hold $cross_hold $cross_setup]
}

# Worst slack from axi_clk registers to clk registers
proc cross_slack {delay scene} {
  set paths [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks clk] -path_delay $delay -scenes $scene]
  if {[llength $paths] == 0} {
    error "eco1: no path from axi_clk to clk"
  }
  return [get_property [lindex $paths 0] slack]
}

# Place, repair and route, then repair on extracted wires if needed
estimate_parasitics -placement
repair_new place
route_touched first
set figures [time_routed first]
lassign $figures setup hold cross_hold cross_setup
if {$hold < $hold_margin || $cross_hold < $cross_hold_extra || $cross_setup < $cross_setup_extra || $setup < 0} {
  puts "eco1: repair on extracted wires"
  remove_fillers
  repair_new extracted
  route_touched second
  set figures [time_routed second]
}

# Fill every row again and connect the supplies
filler_placement $filler_cells
global_connect
check_placement

# Save the ECO database
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results/7_eco.v
puts "eco1: wrote $results/7_eco.odb, 7_eco.def and 7_eco.v"
drt::check_drc -output_file $reports/7_eco_drc.rpt

# Time the final layout as sign-off extracts it
set figures [time_routed final]
file rename -force $results/7_eco_final.spef $results/7_eco.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/7_eco_hold.rpt
report_checks -from [get_clocks axi_clk] -to [get_clocks clk] -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/7_eco_cross_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_limits.rpt

# Compare every cell with the start, by kind
set now [cell_places]
set added [dict create]
set removed 0
set resized 0
set moved 0
set listing [open $reports/7_eco_start_changes.txt w]
dict for {name entry} $start_cells {
  if {![dict exists $now $name]} {
    incr removed
    puts $listing "removed $name"
    continue
  }
  lassign $entry master place orient
  lassign [dict get $now $name] now_master now_place now_orient
  if {$master ne $now_master} {
    incr resized
    puts $listing "resized $name $master $now_master"
  }
  if {$place ne $now_place || $orient ne $now_orient} {
    incr moved
    puts $listing "moved $name $place $now_place"
  }
}
close $listing
dict for {name entry} $now {
  if {![dict exists $start_cells $name]} {
    set kind [expr {[dict exists $new_cells $name] ? [dict get $new_cells $name] : "other"}]
    dict incr added $kind
  }
}
set total_added [tcl::mathop::+ 0 {*}[dict values $added]]
set changed [expr {$total_added + $removed + $resized + $moved}]
set summary [open $reports/7_eco_summary.rpt w]
foreach {label value} [list "start cells, taps and macros" [dict size $start_cells] \
    "cells added" $total_added "cells removed" $removed "cells resized" $resized "start cells moved" $moved \
    "changed in all" $changed "change limit" $change_limit "nets routed again" [dict size $touched]] {
  puts $summary [format "%-32s %8d" $label $value]
  puts "eco1: $label $value"
}
dict for {kind count} $added {
  puts $summary [format "  added, %-24s %8d" $kind $count]
}
lassign $figures setup hold cross_hold cross_setup
puts $summary [format "%-32s %8.1f" "setup at SS (ps)" $setup]
puts $summary [format "%-32s %8.1f" "hold at FF (ps)" $hold]
puts $summary [format "%-32s %8.1f" "axi_clk to clk hold at FF (ps)" $cross_hold]
puts $summary [format "%-32s %8.1f" "axi_clk to clk setup at SS (ps)" $cross_setup]
close $summary
if {$changed > $change_limit} {
  error "eco1: $changed changes, over the limit of $change_limit"
}
