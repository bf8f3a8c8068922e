# Hand-off constraints

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints constraints/malabor_gs_$mode.sdc
if {[info exists ::env(HANDOFF_CONSTRAINTS)] && $::env(HANDOFF_CONSTRAINTS) ne ""} {
  set constraints $::env(HANDOFF_CONSTRAINTS)
}
set sdc $::env(HANDOFF_SDC)
set reference $::env(HANDOFF_REFERENCE)
source [file join [file dirname [info script]] handoff_libs.tcl]

# Read the block with its parasitics
read_verilog $::env(HANDOFF_NETLIST)
link_design malabor_gs
read_spef $::env(HANDOFF_SPEF)

# Read the constraints as sign-off does
set ::clock_tree_built 1
read_sdc $constraints
puts "handoff: read $constraints for the $mode mode at the $corner corner"

# Read the constraints' lines, with each sourced file of the project in place
# The sign-off helper is left out, and set_propagated_clock takes its place.
# A file may source any file under the working folder, such as the released
# common constraints from a level's own folder.
proc project_lines {file} {
  set lines {}
  set handle [open $file]
  foreach line [split [string trimright [read $handle] \n] \n] {
    if {![regexp {^\s*source\s+(.+?)\s*$} $line -> argument]} {
      lappend lines $line
      continue
    }
    info script $file
    set path [file normalize [subst $argument]]
    if {[file tail $path] eq "sdc.tcl" && ![string match [file normalize [pwd]]/* $path]} {
      lappend lines "set_propagated_clock \[all_clocks\]"
    } elseif {[string match [file normalize [pwd]]/* $path]} {
      lappend lines {*}[lrange [project_lines $path] 1 end]
    } else {
      error "handoff: $file sources $path, which is neither the project's nor the sign-off helper"
    }
  }
  close $handle
  return $lines
}
set lines [project_lines $constraints]

# Measure each reference register's clock arrival
# A budget counts from the rising clock at the register that the helper
# picks, the one nearest the mean arrival. The timer takes that register's
# late arrival for every -max delay and its early arrival for every -min
# delay, of inputs and outputs alike, and gives no reconvergence credit.
set arrivals [dict create]
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    continue
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "handoff: at_mean_arrival $clock gave '$words', not a reference register"
  }
  set pin [lindex $words 3]
  sta::with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "handoff: no rising arrival of $clock at [get_full_name $pin]"
  }
  set mean [mean_clock_arrival $clock]
  dict set arrivals $name [dict create clock $clock pin [get_full_name $pin] early $early late $late mean $mean]
  puts [format "handoff: %s at %s, early %.3f, late %.3f, mean of the registers %.3f ps" $clock [get_full_name $pin] $early $late $mean]
}
if {![dict size $arrivals]} {
  error "handoff: $constraints measures no clock arrival"
}

# Write the port delays as numbers
proc port_delay {command name side value} {
  set arrival [dict get $::arrivals $name]
  set early [dict get $arrival early]
  set late [dict get $arrival late]
  switch -- $command,$side {
    set_input_delay,max {set delay [expr {$value + $late}]}
    set_input_delay,min {set delay [expr {$value + $early}]}
    set_output_delay,max {set delay [expr {$value - $late}]}
    set_output_delay,min {set delay [expr {$value - $early}]}
  }
  return [format "%s -clock %s -%s %.3f" $command [dict get $arrival clock] $side $delay]
}

# Replace the helper's words
set output {}
foreach line $lines {
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)(\s.*)$} $line -> indent command name side value rest]} {
    if {![dict exists $arrivals $name]} {
      error "handoff: '$line' uses \$$name, which holds no clock arrival"
    }
    set line "$indent[port_delay $command $name $side $value]$rest"
  }
  if {[regexp {\{\*\}\$|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/} $line]} {
    error "handoff: cannot write '$line' without the sign-off helper"
  }
  lappend output $line
}

# Write the file with the arrivals that its numbers include
set handle [open $sdc w]
puts $handle "# Malabor-GS $mode mode, $corner corner"
puts $handle "# Written by scripts/handoff_sdc.tcl from $constraints for the hand-off."
puts $handle "# Port delays count from the clock edge at the clock port. Each includes the"
puts $handle "# clock arrival at the register nearest the mean arrival, late for -max and"
puts $handle "# early for -min, in ps:"
dict for {name arrival} $arrivals {
  puts $handle [format "#   %-8s early %.3f, late %.3f, mean of the registers %.3f" \
    [dict get $arrival clock] [dict get $arrival early] [dict get $arrival late] [dict get $arrival mean]]
}
if {[string match "#*" [lindex $output 0]]} {
  set output [lrange $output 1 end]
}
if {[lindex $output 0] ne ""} {
  puts $handle ""
}
puts $handle [join $output \n]
close $handle
puts "handoff: wrote $sdc"

# Record what the timer leaves unconstrained, and every port's worst slack
# under the helper's constraints
sta::with_output_to_variable setup {check_setup -verbose}
set handle [open $reference w]
foreach line [split [string trim $setup] \n] {
  puts $handle [list setup $line]
}
dict for {name arrival} $arrivals {
  puts $handle [format "arrival %s %s %.6f %.6f %.6f" [dict get $arrival clock] [dict get $arrival pin] \
    [dict get $arrival early] [dict get $arrival late] [dict get $arrival mean]]
}
foreach object [get_ports *] {
  puts $handle [list port [get_full_name $object] [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $handle
puts "handoff: wrote $reference"
