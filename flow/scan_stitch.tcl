# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

# Order flops in a serpentine over horizontal bands
# Each band is swept west to east, the next one east to west, from the
# south edge up. Tcl's sort keeps the order of equal keys.
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    set band [expr {int(floor($y / $band_height))}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $sweep $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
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

# Cut the core flops into slices of equal count along the strip
# Chains 0 to 6 each take one slice, west to east, and chain 7 takes the
# host domain.
set core_chains [expr {$scan_chains - 1}]
set by_x [lmap entry [lsort -real -index 0 [lmap inst $core_flops {list [lindex [flop_centre $inst] 0] $inst}]] {lindex $entry 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $by_x] / $core_chains}]
  lappend chains [serpentine [lrange $by_x $start [expr {$end - 1}]] $scan_band_height]
  set start $end
}
lappend chains [serpentine $host_flops $scan_band_height]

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
