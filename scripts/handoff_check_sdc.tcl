# Hand-off constraints check

set sdc [file normalize $::env(HANDOFF_SDC)]
set folder [file dirname $sdc]
set reference $::env(HANDOFF_REFERENCE)
set failures 0
source [file join [file dirname [info script]] handoff_libs.tcl]

# Read the block with its parasitics
read_verilog $::env(HANDOFF_NETLIST)
link_design malabor_gs
read_spef $::env(HANDOFF_SPEF)

# Read the constraints alone, refusing any file outside their folder
rename ::source ::handoff_source
proc ::source {args} {
  set path [file normalize [lindex $args end]]
  if {![string match $::folder/* $path]} {
    error "check_sdc: $::sdc reads $path, outside $::folder"
  }
  uplevel 1 [list ::handoff_source {*}$args]
}
read_sdc $sdc
rename ::source {}
rename ::handoff_source ::source
puts "check_sdc: read $sdc alone"

# Read the reference, made with the sign-off helper
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set expected [dict create]
set expected_setup {}
set arrivals 0
set handle [open $reference]
while {[gets $handle line] >= 0} {
  switch -- [lindex $line 0] {
    arrival {
      incr arrivals
    }
    setup {
      lappend expected_setup [lindex $line 1]
    }
    port {
      lassign $line - port direction max min
      if {$port ni $clock_ports} {
        dict set expected $port [list $direction $max $min]
      }
    }
    default {
      error "check_sdc: cannot read '$line' in $reference"
    }
  }
}
close $handle
if {![dict size $expected] || !$arrivals} {
  error "check_sdc: $reference holds no ports or no clock arrivals"
}

# Check that the timer leaves unconstrained what it left with the helper
# In the shift mode the registers behind clock gates stay unclocked in both
# cases, because the timer passes no edge through a gate whose SE is held
# at 1.
sta::with_output_to_variable setup {check_setup -verbose}
set setup [split [string trim $setup] \n]
if {$setup ne $expected_setup} {
  puts "check_sdc: FAIL, check_setup gives [llength $setup] lines where the reference has [llength $expected_setup]"
  foreach have $setup want $expected_setup {
    if {$have ne $want} {
      puts "check_sdc: first difference, '$have' against '$want'"
      break
    }
  }
  incr failures
} else {
  puts "check_sdc: check_setup gives the reference's [llength $setup] lines"
}

# Compare each port's slack with the reference
# A port without a timed path, such as an unread input or scan_en under case
# analysis, has no slack in the reference, and the timer gives it a number
# of its own once its delay has no reference pin.
set worst_difference 0.0
dict for {port values} $expected {
  lassign $values direction max min
  set object [get_ports $port]
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} want [list $max $min] {
    set have [get_property $object slack_$side]
    if {$want eq "INF" && ($have eq "INF" || ![llength [find_timing_paths $end $object -path_delay $side]])} {
      continue
    }
    if {$want eq "INF" || $have eq "INF"} {
      puts "check_sdc: FAIL, $port $side slack $have where the reference has $want"
      incr failures
      continue
    }
    set difference [expr {abs($have - $want)}]
    if {$difference > 0.01} {
      puts [format "check_sdc: FAIL, %s %s slack %.3f against %.3f in the reference" $port $side $have $want]
      incr failures
    }
    set worst_difference [expr {max($worst_difference, $difference)}]
  }
}
puts [format "check_sdc: %d ports compared, largest difference %.4f ps" [dict size $expected] $worst_difference]

if {$failures} {
  error "check_sdc: $failures failures"
}

# Keep the figures for the integration notes
set handle [open $::env(HANDOFF_CHECKED) w]
puts $handle [format "ports %d\ndifference %.4f\nsetup %.3f\nhold %.3f" [dict size $expected] $worst_difference \
  [worst_slack -max] [worst_slack -min]]
close $handle
puts "check_sdc: PASS"
