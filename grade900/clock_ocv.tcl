# Share of the worst paths' margin that OCV takes on the clock tree

source [file join [file dirname [info script]] .. kit2 settings.tcl]
set database $::env(OCV_DB)
set out $::env(OCV_OUT)
set count [expr {[info exists ::env(OCV_COUNT)] ? $::env(OCV_COUNT) : 200}]

# Read the layout at the slow corner, with extracted or estimated wires
read_db $database
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(OCV_SPEF)] && $::env(OCV_SPEF) ne ""} {
  read_spef $::env(OCV_SPEF)
  set wires $::env(OCV_SPEF)
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "ocv: read $database and [file tail $::env(SDC)], wires from $wires"

# Take the worst ends with every derate
proc worst_ends {count} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "ocv: slack $slack at [get_full_name [get_property $path endpoint]]"
    }
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] [list $pin $slack [expr {1e12 * [$path check_crpr]}] \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
  }
  return $ends
}
set derated [worst_ends $count]
if {![dict size $derated]} {
  error "ocv: no setup path"
}

# Time the same ends with the clock paths underated
# Only the clock network loses its derate, so the change of slack is what
# OCV takes on the tree, after the credit for its shared part.
set_timing_derate -clock -early -cell_delay 1.0
set_timing_derate -clock -late -cell_delay 1.0
set_timing_derate -clock -early -net_delay 1.0
set_timing_derate -clock -late -net_delay 1.0
set handle [open $out.partial w]
puts $handle [join {end start_clock end_clock slack slack_without_clock_ocv clock_ocv crpr} \t]
dict for {end values} $derated {
  lassign $values pin slack crpr start_clock end_clock
  set path [find_timing_paths -to $pin -path_delay max]
  set plain [get_property $path slack]
  if {![string is double -strict $plain]} {
    error "ocv: no underated slack at $end"
  }
  puts $handle [join [list $end $start_clock $end_clock [format %.1f $slack] [format %.1f $plain] \
    [format %.1f [expr {$plain - $slack}]] [format %.1f $crpr]] \t]
}
close $handle
file rename -force $out.partial $out
puts "ocv: wrote [dict size $derated] ends to $out"
