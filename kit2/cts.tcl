# Clock tree and scan chains

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $route_threads

# Read the placement at both corners
read_db $results/3_place.odb
read_corners
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[llength $opt_config] > 0} {
  set_opt_config {*}$opt_config
}
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "cts: read $results/3_place.odb and [file tail $::env(SDC)] at the slow and fast corners"

# Free the scan enable
# The functional constraints hold scan_en low, which leaves the shift paths
# between chained flops untimed. Freed, they get hold repair here, and the
# shift mode of sign-off holds scan_en high again.
unset_case_analysis [get_ports scan_en]
# Cut the paths from scan_en itself, which sign-off holds constant in both
# modes, so that repair times the shift paths and leaves the planned
# enable tree alone.
set_false_path -from [get_ports scan_en]

# Find the SRAM clock pins
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clock_pins $iterm
    }
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins"

# Take the SRAM clock pins off the clock while the tree is built
# Left on, they join the tree as sinks of 25 fF each, and a trial with them
# on left an edge of 85 ps at the sinks against the aim of 60 ps.
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# Build the trees of clk and axi_clk
puts "cts: clock tree synthesis"
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$clock_tree_options

# Find the ungated leaf buffers of the register tree
# The walk does not pass clock gates. Each leaf buffer is listed with the
# registers that it clocks.
proc ungated_leaves {net} {
  set leaves [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          dict lappend leaves $inst [[$load getInst] getName]
        }
      }
      lappend nets $output
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the register tree
# Each pin gets its own buffer beside a leaf buffer that clocks the
# registers of the SRAM's own wrapper, fed from that leaf's input, so that
# the SRAM is
# clocked like the registers that write it and hold into it costs no more
# than the SRAM's own hold time. Where no such leaf is ungated, the wrapper
# name is shortened until one is found.
set leaves [ungated_leaves $clock_net]

# Find the net that feeds an SRAM clock copy beside a leaf buffer: the
# leaf's input, or the input of a buffer further up the tree where the
# settings ask for an earlier clock at the SRAMs
if {![info exists sram_clock_feed_levels]} {
  set sram_clock_feed_levels 1
}
proc sram_feed {leaf} {
  set feed [[$leaf findITerm A] getNet]
  for {set level 1} {$level < $::sram_clock_feed_levels} {incr level} {
    set upper ""
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isOutputSignal] && [regexp {^BUF} [[[$feed_iterm getInst] getMaster] getName]]} {
        set upper [[[$feed_iterm getInst] findITerm A] getNet]
      }
    }
    if {$upper eq "" || $upper eq "NULL"} {
      break
    }
    set feed $upper
  }
  return $feed
}
puts "cts: [dict size $leaves] ungated leaf buffers on clk"
set index 0
set feed_copies [dict create]
if {![info exists copies_per_feed]} {
  set copies_per_feed 2
}
foreach iterm $macro_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the leaves of the wrapper's registers
  set prefix [regsub {\.u_sram\..*$} [[$iterm getInst] getName] ""]
  set owners {}
  while {[llength $owners] == 0 && $prefix ne ""} {
    dict for {leaf registers} $leaves {
      foreach register $registers {
        if {[string first "$prefix." $register] == 0} {
          lappend owners $leaf
          break
        }
      }
    }
    if {[llength $owners] == 0} {
      set prefix [regsub {\.?[^.]*$} $prefix ""]
    }
  }
  if {[llength $owners] == 0} {
    set owners [dict keys $leaves]
  }

  # Pick the nearest of them whose feed has room
  # Eight link banks once hung on one feed net, whose slew then rose to
  # 92 ps, so each feed takes at most two copies.
  # Where the feeds of the wrapper's leaves are full, which only feeds
  # further up the tree have been, the nearest leaf of any register
  # serves.
  set nearest ""
  set best 1e18
  foreach pool [list $owners [dict keys $leaves]] {
    foreach leaf $pool {
      set feed_name [[sram_feed $leaf] getName]
      if {[dict exists $feed_copies $feed_name] && [dict get $feed_copies $feed_name] >= $copies_per_feed} {
        continue
      }
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$nearest ne ""} {
      break
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf feed with room for [[$iterm getInst] getName]"
  }
  set feed [sram_feed $nearest]
  dict incr feed_copies [$feed getName]

  # Place a strong copy halfway between the feed's driver and the pin
  # Beside the pin, a copy lengthened a feed that the tree builder had run
  # 90 um across the strip, to 93 ps at the slow corner. Beside the driver
  # it left 87 ps at the SRAM pin. Halfway, each half of the wire is short.
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "sram_clock_buffer_$index"]
  [$copy findITerm A] connect $feed
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $iterm connect $net
  set feed_driver ""
  foreach feed_iterm [$feed getITerms] {
    if {[$feed_iterm isOutputSignal]} {
      set feed_driver [$feed_iterm getInst]
    }
  }
  lassign [$feed_driver getLocation] driver_x driver_y
  $copy setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s/%s on a copy of %s, which clocks %s and lies %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$nearest getName] \
    [expr {$prefix eq "" ? "registers nearby" : "$prefix"}] [expr {$best / double($dbu)}]]
  incr index
}

# Drive each feed that took a copy with the strongest clock buffer
# A feed that also drives two leaves reached 93 ps at the slow corner with
# two copies on it. All its loads arrive earlier by the same amount.
dict for {feed_name count} $feed_copies {
  set feed [$block findNet $feed_name]
  foreach driver [$feed getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && $master ne $clock_root_buffer} {
      puts "cts: [$inst getName] from $master to $clock_root_buffer for $count SRAM clock copies"
      $inst swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    }
  }
}

# Stitch the scan chains along the leaves of the tree
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]
detailed_placement

# Time against the tree
# With the tree built, the constraints measure the port budgets from the
# registers' mean clock arrival, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Widen hold at the SRAM clock pins for repair
set sram_clock_pins {}
foreach master $macro_masters {
  foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend sram_clock_pins {*}[get_pins -of_objects $macro -filter "is_clock"]
  }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_corners tree $reports/4_cts_tree.rpt

# Estimate the power of the tree at the slow corner
# The clocks toggle every cycle, so the clock network's figure needs no
# workload, and it ranks trees built on one placement.
report_power -scene slow > $reports/4_cts_power.rpt

# Repair setup, then hold at both corners
puts "cts: setup repair"
repair_design
repair_timing -setup -setup_margin $setup_margin
puts "cts: hold repair"
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# Legalize
puts "cts: detailed placement"
detailed_placement
check_placement
estimate_parasitics -placement
report_corners cts $reports/4_cts.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold.rpt

# Save the tree
write_db $results/4_cts.odb
puts "cts: wrote $results/4_cts.odb"
