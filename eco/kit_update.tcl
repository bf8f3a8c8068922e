# Kit update ECO

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set start $::env(ECO_START)
set kit $::env(KIT_UPDATE)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set eco_threads $::env(ECO_THREADS)
set_thread_count $eco_threads

# Read the frozen database
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
puts "eco: read $start"

# Read the updated kit, the constraints and the scaled wire values
read_eco_corners $kit/lib
read_eco_constraints $::env(SDC) $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# List each cell's master and place, fillers aside
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      dict set places [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

set frozen_cells [cell_places]
puts "eco: [dict size $frozen_cells] cells, taps and macros"

# Decide whether a pin keeps its wire when its cell changes master in place
# The wire's via lands somewhere on the old pin, so it stays connected only
# where each old shape lies within a new shape of the same pin, and touches
# no shape of another pin. Each answer is kept for the pair of masters.
set pin_verdicts [dict create]
proc pin_boxes {master pin} {
  set boxes {}
  set term [$master findMTerm $pin]
  if {$term eq "NULL"} {
    return {}
  }
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc pin_keeps_wire {old new pin} {
  set key "$old $new $pin"
  if {[dict exists $::pin_verdicts $key]} {
    return [dict get $::pin_verdicts $key]
  }
  set old_master [$::db findMaster $old]
  set new_master [$::db findMaster $new]
  set old_boxes [pin_boxes $old_master $pin]
  set new_boxes [pin_boxes $new_master $pin]
  set keeps [expr {[llength $old_boxes] > 0}]
  foreach box $old_boxes {
    lassign $box layer x0 y0 x1 y1
    set inside 0
    foreach other $new_boxes {
      lassign $other other_layer a0 b0 a1 b1
      if {$other_layer eq $layer && $a0 <= $x0 && $b0 <= $y0 && $x1 <= $a1 && $y1 <= $b1} {
        set inside 1
      }
    }
    if {!$inside} {
      set keeps 0
    }
    foreach term [$new_master getMTerms] {
      if {[$term getName] eq $pin || [$term getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [pin_boxes $new_master [$term getName]] {
        lassign $other other_layer a0 b0 a1 b1
        if {$other_layer eq $layer && $a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
          set keeps 0
        }
      }
    }
  }
  dict set ::pin_verdicts $key $keeps
  return $keeps
}

# Remove a net's wire and mark it for the incremental global route
proc clear_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set term [lindex [$net getITerms] 0]
  if {$term ne ""} {
    $term disconnect
    $term connect $net
  }
  dict set ::rerouted [$net getName] 1
}

# Legalize the changed cells alone, then route their nets again
# Every other cell is locked while the placer runs, so that only new and
# resized cells move, and is placed again after it. A net is routed again
# where one of its pins is new or moved, or lost its wire's landing. The
# changes are made outside the incremental global route, since the router
# would route again every net of a changed cell. Each net to route again is
# marked for it by joining one of its pins anew.
set rerouted [dict create]
proc legalize_and_route {before round} {
  global_route -start_incremental
  set changed {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
        || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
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
  set moved 0
  foreach inst $changed {
    set name [$inst getName]
    set kept {}
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master place orient
      if {$place eq [$inst getLocation] && $orient eq [$inst getOrient]} {
        foreach term [$inst getITerms] {
          set pin [[$term getMTerm] getName]
          if {[pin_keeps_wire $master [[$inst getMaster] getName] $pin]} {
            lappend kept $pin
          }
        }
      } else {
        incr moved
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$term getMTerm] getName] ni $kept} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: $round changed [llength $changed] cells, moved $moved of them, and routes [dict size $nets] nets again"

  # Remove their wires and route them again
  set listing [open $::reports/7_eco_rerouted_$round.txt w]
  dict for {name net} $nets {
    clear_net $net
    puts $listing $name
  }
  close $listing
  global_route -end_incremental -congestion_report_file $::reports/7_eco_congestion_$round.rpt
  route_in_detail $round $changed
}

# Route in detail, and route again the nets that a check finds at fault
# A routed database can stop the router on a pin without an access point,
# on a net that the ECO did not touch, and a net of a changed cell can keep
# a fault that the router leaves. The wires of the nets named are removed
# and routed once more. A fault that stays beside a changed cell comes from
# that cell's neighbour, such as a pin at the abutting edge, so from the
# second try on that cell moves to sites with one free site on each side.
proc route_in_detail {round changed} {
  set drc_file $::reports/7_eco_route_drc_$round.rpt
  for {set try 1} {$try <= 4} {incr try} {
    set faulty {}
    set text ""
    if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
      puts "eco: detailed route stopped: $message"
      set text $message
      set faulty [named_nets $message]
      if {[llength $faulty] == 0} {
        error "eco: detailed route stopped on no net that could be routed again"
      }
    } else {
      set faults [check_wiring]
      drt::check_drc -output_file $drc_file
      set reader [open $drc_file]
      set text [read $reader]
      close $reader
      set violations [regexp -all -line {^violation type} $text]
      puts "eco: $round route, try $try: $faults wiring faults, $violations rule violations"
      if {$faults == 0 && $violations == 0} {
        return
      }
      set faulty [named_nets $text]
      if {[llength $faulty] == 0 && $faults == 0} {
        puts "eco: the $violations rule violations in $drc_file name no signal net, so they are left to sign-off's routing check"
        return
      }
      if {[llength $faulty] == 0} {
        error "eco: $faults wiring faults on no net that could be routed again"
      }
    }
    global_route -start_incremental

    # Give the changed cells beside a fault a free site on each side
    if {$try > 1} {
      set padded [cells_near_boxes $text $changed 0.3]
      if {[llength $padded] > 0} {
        puts "eco: moving [llength $padded] changed cells away from their neighbours: [lmap inst $padded {$inst getName}]"
        set_placement_padding -instances $padded -left 1 -right 1
        set locked {}
        foreach inst [$::block getInsts] {
          if {$inst ni $padded && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
          }
        }
        detailed_placement
        foreach inst $locked {
          $inst setPlacementStatus PLACED
        }
        set_placement_padding -instances $padded -left 0 -right 0
        check_placement
        foreach inst $padded {
          foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
              lappend faulty $net
            }
          }
        }
      }
    }
    set faulty [lsort -unique $faulty]
    puts "eco: routing [llength $faulty] nets again"
    foreach net $faulty {
      clear_net $net
    }
    global_route -end_incremental
  }
  write_db $::results/7_eco_failed.odb
  error "eco: the $round route still has faults after four tries, see $drc_file and 7_eco_failed.odb"
}

# Find the cells of a list that lie within a margin of a box that a report gives
proc cells_near_boxes {text cells margin} {
  set dbu [$::block getDbUnitsPerMicron]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
      expr {round($value * $dbu)}
    }]
  }
  set near {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
        lappend near $inst
        break
      }
    }
  }
  return $near
}

# Find the signal nets that a message names, by name, by pin or by cell
# A rule violation between a wire and a cell names the cell, and the nets
# of that cell then get way too. Names are tried as written and without
# the escapes of the reports.
proc named_nets {text} {
  set nets {}
  foreach word [regexp -all -inline {[^\s,()'"]+} $text] {
    set kind ""
    regexp {^(net|inst):(.*)$} $word -> kind word
    foreach name [list $word [string map {\\ ""} $word]] {
      set net [$::block findNet $name]
      if {$net ne "NULL"} {
        lappend nets $net
        break
      }
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && $kind eq "inst"} {
        foreach term [$inst getITerms] {
          lappend nets [$term getNet]
        }
        break
      }
      if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin] && [set inst [$::block findInst $inst_name]] ne "NULL"} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL"} {
          lappend nets [$term getNet]
          break
        }
      }
    }
  }
  set found [dict create]
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set found [$net getName] $net
    }
  }
  return [dict values $found]
}

# Read the banned cells and their twins
set twins [dict create]
set listing [open $kit/banned_cells.txt]
while {[gets $listing line] >= 0} {
  dict set twins [lindex $line 0] [lindex $line 1]
}
close $listing

# Swap each banned instance for its twin
# The twin of a register is its LVT copy. That of a gate is the weakest
# allowed drive of the same gate and Vt, which is wider for some gates and
# then needs free sites beside it.
remove_fillers
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set twin [dict get $twins $master]
  if {$twin eq "-"} {
    error "eco: [$inst getName] is a $master, which has no one-for-one swap"
  }
  if {![$inst swapMaster [$db findMaster $twin]]} {
    error "eco: [$inst getName] could not take $twin in place of $master"
  }
  dict incr swapped "$master $twin"
}
set banned_before 0
set swap_table [open $reports/7_eco_swaps.rpt w]
foreach pair [lsort [dict keys $swapped]] {
  lassign $pair master twin
  set count [dict get $swapped $pair]
  puts $swap_table [format "%6d %-28s %s" $count $master $twin]
  incr banned_before $count
}
close $swap_table
puts "eco: $banned_before banned instances swapped, listed in $reports/7_eco_swaps.rpt"
legalize_and_route $frozen_cells swaps
set swapped_cells [cell_places]

# Check every cell against the updated LEF
set allowed [dict create]
foreach lef [glob $kit/lef/*.lef] {
  set reader [open $lef]
  foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $reader]] {
    dict set allowed $name 1
  }
  close $reader
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && ![dict exists $allowed [$master getName]]} {
    error "eco: [$inst getName] is a [$master getName], which the updated kit lacks"
  }
}

# Time the swapped layout on scaled wires
extract_for_timing $kit/rcx_patterns.rules $kit/setRC.tcl $results/7_eco_swapped.spef
report_corners swapped $reports/7_eco_swapped.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_swapped_limits.rpt

# Split the feeds that cross the SRAM band to reach SRAM clock pins
# The frozen tree hangs each SRAM clock pin on a buffer of its own, meant to
# stand halfway along the feed that it hangs on. The SRAM band holds no rows,
# so where the feed's driver stands on the other side of the band from the
# SRAM's clock pin, the buffer stands in the driver's row, and its output
# wire crosses the band to the pin. The feed then crosses the band too, to
# leaves of its own in the rows beyond it. The scaled wires take both wires
# near the clock-path limit of the constraints, at the SRAM pin and at the
# far leaves, and a stronger driver gains little on a wire that long.
# Where an SRAM pin reads within 5 ps of that limit, the SRAM buffers of its
# feed whose pins lie across the band move to the free site nearest their
# pins, and a new clock buffer of the same cell, placed among the feed's
# loads across the band, drives those loads: the far leaves and the moved
# SRAM buffers. The band is crossed once, by the feed alone, with one load at
# its end, and each SRAM buffer's own wire is short. The new buffer delays
# the far leaves and the SRAM pins by its own delay, in place of the wire
# that it replaces, and the repairs below see the new arrivals.
set clock_path_limit 80.0
set band_low ""
set band_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$band_low eq "" || [$box yMin] < $band_low} {
      set band_low [$box yMin]
    }
    if {$band_high eq "" || [$box yMax] > $band_high} {
      set band_high [$box yMax]
    }
  }
}
set band_middle [expr {($band_low + $band_high) / 2}]
proc band_side {y} {
  return [expr {$y < $::band_middle ? "low" : "high"}]
}
proc sram_clock_pin {inst} {
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} {
      return $term
    }
  }
  return ""
}
proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_feeds [dict create]
foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set pin [sram_clock_pin $inst]
  set output [[$inst findITerm Y] getNet]
  set slew [get_property [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"] slew_max]
  if {$slew <= $clock_path_limit - 5.0} {
    continue
  }
  set feed [[$inst findITerm A] getNet]
  set driver [lindex [lmap term [$feed getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
  set side [band_side [lindex [term_centre $pin] 1]]
  if {[band_side [lindex [$driver getLocation] 1]] eq $side} {
    puts [format "eco: %s reads %.1f ps at its SRAM pin, and its feed %s does not cross the SRAM band" [$inst getName] $slew [$feed getName]]
    continue
  }
  puts [format "eco: %s reads %.1f ps at its SRAM pin, across the SRAM band from %s, the driver of its feed %s" \
    [$inst getName] $slew [$driver getName] [$feed getName]]
  dict set split_feeds [$feed getName] [list $feed $driver $side]
}
set feed_buffers 0
dict for {name entry} $split_feeds {
  lassign $entry feed driver side
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach term [$feed getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set load [$term getInst]
    if {[string match sram_clock_buffer_* [$load getName]]} {
      set pin [sram_clock_pin $load]
      if {[band_side [lindex [term_centre $pin] 1]] ne $side} {
        continue
      }
      lassign [$load getLocation] x y
      lassign [term_centre $pin] pin_x pin_y
      $load setLocation $pin_x $pin_y
      puts [format "eco: %s moved from (%.2f, %.2f) to its SRAM pin at (%.2f, %.2f)" \
        [$load getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
    } elseif {[band_side [lindex [$load getLocation] 1]] ne $side} {
      continue
    }
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend loads "[$load getName]/[[$term getMTerm] getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set place [list [expr {$sum_x / [llength $loads] / double($dbu)}] [expr {$sum_y / [llength $loads] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins $loads] \
    -location $place -buffer_name sram_feed_buffer -net_name sram_feed]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer rename sram_feed_buffer_$feed_buffers
  set net [[$buffer findITerm Y] getNet]
  $net rename sram_feed_$feed_buffers
  $net setSigType CLOCK
  puts [format "eco: %s (%s) placed at (%.2f, %.2f) drives %s from %s" [$buffer getName] [[$buffer getMaster] getName] \
    {*}$place [join $loads " "] $name]
  incr feed_buffers
}
puts "eco: $feed_buffers feeds split at the SRAM band"
if {$feed_buffers > 0} {
  legalize_and_route $swapped_cells feeds
  set swapped_cells [cell_places]
  foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]] || [string match sram_feed_buffer* [$inst getName]]} {
      lassign [$inst getLocation] x y
      puts [format "eco: %s stands at (%.2f, %.2f)" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  extract_for_timing $kit/rcx_patterns.rules $kit/setRC.tcl $results/7_eco_feeds.spef
  report_corners feeds $reports/7_eco_feeds.rpt
}

# Find the next stronger drive of a cell's gate and Vt in the updated kit
proc next_drive {master} {
  if {![regexp {^(.*?)x(p?)(\d+)(?:p(\d+))?(f|DC)?_ASAP7_75t_(\w+)$} $master -> base fraction whole part - vt]} {
    return ""
  }
  set strength [expr {$fraction eq "p" ? "0.$whole" : "$whole.[expr {$part eq "" ? 0 : $part}]"}]
  set best ""
  set best_strength 1e9
  foreach other [dict keys $::allowed] {
    if {![regexp {^(.*?)x(p?)(\d+)(?:p(\d+))?(f|DC)?_ASAP7_75t_(\w+)$} $other -> other_base other_fraction other_whole other_part - other_vt]} {
      continue
    }
    if {$other_base ne $base || $other_vt ne $vt} {
      continue
    }
    set other_strength [expr {$other_fraction eq "p" ? "0.$other_whole" : "$other_whole.[expr {$other_part eq "" ? 0 : $other_part}]"}]
    if {$other_strength > $strength && $other_strength < $best_strength} {
      set best $other
      set best_strength $other_strength
    }
  }
  return $best
}

# Find the drivers of clock nets with a pin over its slew limit
proc clock_slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set drivers [dict create]
  set reader [open $report]
  while {[gets $reader line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      continue
    }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  close $reader
  return $drivers
}

# Size up the drivers of clock nets whose pins break their slew limit
# Repair of slew and capacitance leaves clock nets alone, and the scaled
# wires can take a clock net over its limit. Each round steps each such
# driver up to the next drive of its gate and Vt. A driver whose net is
# still over the limit after the last round gets its own cell back, since
# the wire and not the driver sets that slew, and the change would gain
# nothing.
proc repair_clock_slew {report rounds} {
  set original [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [clock_slew_drivers $report]
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      set stronger [next_drive $master]
      if {$stronger eq ""} {
        puts "eco: clock driver $name is a $master, which has no stronger drive"
        continue
      }
      if {![dict exists $original $name]} {
        dict set original $name $master
      }
      replace_cell $cell $stronger
      puts "eco: clock driver $name from $master to $stronger"
    }
  }
  dict for {name cell} [clock_slew_drivers $report] {
    if {[dict exists $original $name]} {
      replace_cell $cell [dict get $original $name]
      puts "eco: clock driver $name back to [dict get $original $name], since its net stays over the slew limit"
      dict unset original $name
    }
  }
  report_check_types -max_slew -violators > $report
  return [dict size $original]
}

# Repair slew and capacitance, then setup, then hold
# Repair may size cells, swap like pins and add buffers, and nothing else,
# so that the frozen cells stay in place and the logic keeps its form. The
# margins are small, because the stage times the wires as sign-off does.
set eco_setup_margin 5
set eco_hold_margin 3
repair_design
set clock_drivers [repair_clock_slew $reports/7_eco_clock_slew.rpt 3]
puts "eco: $clock_drivers clock drivers sized up for slew"

repair_timing -setup -setup_margin $eco_setup_margin -sequence "size,swap,buffer,vt_swap" \
  -skip_cell_moves -skip_remap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

# Repair hold only where an end misses its margin
# Once started, hold repair also pads the ends that meet it narrowly, which
# the update does not call for.
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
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

# Time the ECO layout on scaled wires
extract_for_timing $kit/rcx_patterns.rules $kit/setRC.tcl $results/7_eco.spef
report_corners eco $reports/7_eco.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/7_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_limits.rpt

# Compare every cell with the frozen layout
# Counts and shares leave out fillers. A swapped cell that repair resized
# again counts as resized, and every frozen cell that moved counts as moved,
# swapped or not.
set cells 0
set added 0
set removed 0
set resized 0
set moved {}
set slvt 0
set banned_after 0
set now [cell_places]
dict for {name entry} $frozen_cells {
  if {![dict exists $now $name]} {
    incr removed
  }
}
dict for {name entry} $now {
  lassign $entry master place orient
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[dict exists $twins $master]} {
    incr banned_after
  }
  if {![dict exists $frozen_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $frozen_cells $name] old old_place old_orient
  if {$old ne $master && !([dict exists $twins $old] && [dict get $twins $old] eq $master)} {
    incr resized
  }
  if {$old_place ne $place || $old_orient ne $orient} {
    lappend moved $name
  }
}
set cells [dict size $frozen_cells]

# Write the moved cells, which sign-off's frozen placement must list
set listing [open $reports/7_eco_moved.txt w]
foreach name $moved {
  puts $listing "$name [lindex [dict get $frozen_cells $name] 0] [lindex [dict get $now $name] 0]"
}
close $listing

# Write the summary
set changed [expr {$added + $removed + $resized + [llength $moved]}]
set summary [open $reports/7_eco_summary.rpt w]
foreach {label value} [list \
    "frozen cells, taps and macros" $cells \
    "banned instances before" $banned_before \
    "banned instances after" $banned_after \
    "cells added" $added \
    "cells removed" $removed \
    "cells resized, swaps aside" $resized \
    "frozen cells moved" [llength $moved] \
    "nets routed again" [dict size $rerouted]] {
  puts $summary [format "%-32s %8d" $label $value]
  puts "eco: $label $value"
}
puts $summary [format "%-32s %8.3f" "changed, swaps aside (%)" [expr {100.0 * $changed / $cells}]]
puts $summary [format "%-32s %8.1f" "SLVT cells (%)" [expr {100.0 * $slvt / [dict size $now]}]]
close $summary
puts "eco: [format %.3f [expr {100.0 * $changed / $cells}]]% of the frozen cells changed beyond the swaps"
if {$banned_after > 0} {
  error "eco: $banned_after banned instances remain"
}
