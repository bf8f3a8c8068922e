# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Find the flops of one clock domain
# The walk follows the clock from its port through buffers, inverters and
# clock gates, so gated registers join the domain of their gate.
proc domain_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $flops
}

# Give a flop's centre in microns
proc flop_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order items, each {x y item}, in a serpentine over horizontal bands
# Each band is swept west to east, the next one east to west, from the
# south edge up. Tcl's sort keeps the order of equal keys.
proc serpentine {items band_height} {
  set keyed {}
  foreach entry $items {
    lassign $entry x y item
    set band [expr {int(floor($y / $band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Order a domain's flops leaf by leaf of the clock tree
# Flops on one leaf net follow each other, so that nearly every shift path
# runs between flops of one leaf and needs no hold buffer. The leaves are
# cut into slices along the strip, and each slice is swept in a
# serpentine by the leaves' centres.
proc leaf_order {flops slices} {
  global scan_band_height scan_leaf_band_height
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getId] $inst
  }

  # Find each leaf's centre
  set centres {}
  dict for {id members} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [flop_centre $inst] flop_x flop_y
      set x [expr {$x + $flop_x / [llength $members]}]
      set y [expr {$y + $flop_y / [llength $members]}]
    }
    lappend centres [list $x $y $id]
  }

  # Cut the leaves into slices of about equal flop count
  set total [llength $flops]
  set order {}
  set slice {}
  set count 0
  set index 0
  foreach entry [lsort -real -index 0 $centres] {
    lappend slice $entry
    incr count [llength [dict get $leaves [lindex $entry 2]]]
    if {$count >= ($index + 1) * $total / $slices} {
      lappend order {*}[serpentine $slice $scan_leaf_band_height]
      set slice {}
      incr index
    }
  }
  if {[llength $slice] > 0} {
    lappend order {*}[serpentine $slice $scan_leaf_band_height]
  }

  # Sweep the flops of each leaf
  set ordered {}
  foreach id $order {
    set items [lmap inst [dict get $leaves $id] {concat [flop_centre $inst] [list $inst]}]
    lappend ordered {*}[serpentine $items $scan_band_height]
  }
  return $ordered
}

# Sort the flops by domain
set core_flops [domain_flops clk]
set host_flops [domain_flops axi_clk]
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {[llength $core_flops] + [llength $host_flops] != $all_flops} {
  error "scan stitch: [llength $core_flops] core and [llength $host_flops] host flops of $all_flops found on a clock"
}
puts "scan stitch: [llength $core_flops] flops on clk, [llength $host_flops] on axi_clk"

# Cut the core flops into chains of equal length
# Chains 0 to 6 take the core flops in order along the strip, west to
# east, and chain 7 takes the host domain.
set core_chains [expr {$scan_chains - 1}]
set core_order [leaf_order $core_flops $core_chains]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_order] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_order] / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [leaf_order $host_flops 1]

# Lend a reset flop to a core chain that has none
# A chain over the class registers can hold only flops without a reset.
# It takes the reset flop of its western neighbour that lies nearest its
# own last flop, and the neighbour keeps at least one.
proc reset_flops {flops} {
  return [lmap inst $flops {expr {[string match {*$_SDFF*} [$inst getName]] ? $inst : [continue]}}]
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  if {[llength [reset_flops [lindex $chains $chain]]] > 0} {
    continue
  }
  set donor [expr {$chain > 0 ? $chain - 1 : $chain + 1}]
  set candidates [reset_flops [lindex $chains $donor]]
  if {[llength $candidates] < 2} {
    error "scan stitch: chains $chain and $donor hold too few flops with a reset"
  }
  lassign [flop_centre [lindex $chains $chain end]] end_x end_y
  set nearest ""
  set best 1e9
  foreach inst [lrange $candidates 0 end-1] {
    lassign [flop_centre $inst] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set donor_flops [lindex $chains $donor]
  set index [lsearch -exact $donor_flops $nearest]
  lset chains $donor [lreplace $donor_flops $index $index]
  lset chains $chain [concat [lindex $chains $chain] [list $nearest]]
  puts [format "scan stitch: chain %d takes %s from chain %d, %.1f um from its end" $chain [$nearest getName] $donor $best]
}

# End each chain on a flop with a reset
# With scan_en low a scan output shows the last flop of its chain, which
# stays unknown after the resets unless that flop is reset. The last flop
# of each chain that synthesis named with a synchronous reset moves to
# the end.
proc end_on_reset_flop {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {[string match {*$_SDFF*} [$inst getName]]} {
      lassign [flop_centre $inst] x y
      lassign [flop_centre [lindex $flops end]] last_x last_y
      puts [format "scan stitch: %s ends its chain, %d flops and %.1f um from the end" \
        [$inst getName] [expr {[llength $flops] - 1 - $index}] [expr {abs($x - $last_x) + abs($y - $last_y)}]]
      return [concat [lreplace $flops $index $index] [list $inst]]
    }
  }
  error "scan stitch: a chain holds no flop with a reset"
}
set chains [lmap flops $chains {end_on_reset_flop $flops}]

# Find the net on a flop's output, adding one where the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie of a scan output that synthesis left
# The RTL ties each scan output low, so the port's driver is a buffer or a
# tie cell, which the chain replaces.
proc free_output_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input_net "NULL"
    if {[$driver findITerm A] ne "NULL"} {
      set input_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
      set tie [[lindex [$input_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input_net
      }
    } elseif {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0} {
      odb::dbNet_destroy $input_net
    }
  }
  return $net
}

# Place a new buffer beside a flop
proc place_beside {inst flop} {
  set box [$flop getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Stitch each chain from its scan input to its scan output
# Every SDFH drives only QN, so each flop inverts the shifted data.
set buffer_master [$db findMaster $scan_buffer]
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then its flops from the scan input on, as named in the netlist"
puts $chain_file "# Each flop inverts: a bit reaches scan_out inverted once for each flop."
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [expr {$chain == $host_chain ? "axi_clk" : "clk"}]

  # Buffer the scan input next to the first flop
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  [$input_buffer findITerm Y] connect $previous
  place_beside $input_buffer [lindex $flops 0]

  # Chain each flop's scan input to the output of the flop before it
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # Drive the scan output through a buffer next to the last flop
  set output_net [free_output_port "scan_out\[$chain\]"]
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  place_beside $output_buffer [lindex $flops end]

  # Record the chain
  puts $chain_file "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $flops {
    puts $chain_file [string map {\\ {}} [$inst getName]]
  }
  puts "scan stitch: chain $chain on $clock, [llength $flops] flops"
}
close $chain_file
puts "scan stitch: wrote $results/scan_chains.txt"
