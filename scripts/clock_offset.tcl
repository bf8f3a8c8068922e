# Paths between the clock domains

set views $::env(OFFSET_VIEWS)
set corner $::env(OFFSET_CORNER)
set out $::env(OFFSET_OUT)

# Stop with a FAIL line
proc fail {message} {
  puts "clock_offset: $::corner FAIL, $message"
  exit 1
}

# Check that an input file is there
proc input_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  return $path
}

# Take the corner's Liberty files as the hand-off views do
# Only one corner is read, because with both loaded the fast view took slow
# delays in the hand-off run.
set ::env(HANDOFF_CORNER) $corner
set ::env(HANDOFF_LIB_DIR) $::env(OFFSET_LIB_DIR)
source [file join [file dirname [info script]] handoff_libs.tcl]
set corner_key [dict get {slow _SS_ fast _FF_} $corner]
set cell_libraries 0
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match asap7sc7p5t_* $name]} {
    if {[string first $corner_key $name] < 0} {
      fail "library $name is not of the $corner corner"
    }
    incr cell_libraries
  }
}
if {!$cell_libraries} {
  fail "no cell library read from $::env(OFFSET_LIB_DIR)"
}
puts "clock_offset: read $cell_libraries cell libraries ($corner_key) from $::env(OFFSET_LIB_DIR) and the SRAMs' typical views"

# Read the database's netlist, wires and constraints
set netlist [input_file $views/malabor_gs.v]
set spef [input_file $views/malabor_gs_$corner.spef]
set sdc [input_file $views/malabor_gs_func_$corner.sdc]
read_verilog $netlist
link_design malabor_gs
read_spef $spef
read_sdc $sdc
puts "clock_offset: read $netlist, $spef and $sdc"

# Check the constraints' corner, clocks and uncertainty
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
if {![regexp "^# Malabor-GS func mode, $corner corner\n" $sdc_text]} {
  fail "$sdc is not the functional constraints of the $corner corner"
}
foreach clock {clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock in $sdc"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "clock $clock is not propagated"
  }
}
foreach check {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$check (\[0-9.\]+) \\\[all_clocks\\\]$" $sdc_text -> value]} {
    fail "no $check uncertainty on all clocks in $sdc"
  }
  set uncertainty($check) $value
}
puts "clock_offset: propagated clocks, uncertainty $uncertainty(setup) ps setup and $uncertainty(hold) ps hold"

# Read the uncertainty between the clocks
# A level's constraints may add the budget itself to the uncertainty between
# the clocks, as those of the 900 MHz grade do. The budget counts from the
# clocks' own uncertainty, so those lines are recorded and taken off below.
set between {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_clock_uncertainty\M} $line] || [regexp {^set_clock_uncertainty -(setup|hold) [0-9.]+ \[all_clocks\]$} $line]} {
    continue
  }
  if {![regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]$} $line -> check value from to]
      || ![string is double -strict $value] || [lsort [list $from $to]] ne {axi_clk clk}} {
    fail "cannot read '$line' in $sdc as uncertainty between clk and axi_clk"
  }
  if {[dict exists $between "$check $from $to"]} {
    fail "$sdc sets the $check uncertainty from $from to $to twice"
  }
  dict set between "$check $from $to" $value
}

# Start the results, which are renamed once complete
set results [open $out.txt.partial w]
puts $results "views [file normalize $views]"
puts $results "liberty [file normalize $::env(OFFSET_LIB_DIR)]"
puts $results "corner $corner"
puts $results "uncertainty $uncertainty(setup) $uncertainty(hold)"

# Take off the uncertainty between the clocks and check the paths' own
dict for {key value} $between {
  lassign $key check from to
  unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -$check
  puts $results "between $check $from $to $value taken off"
  puts "clock_offset: took off the views' $check uncertainty of $value ps from $from to $to"
}
dict for {key value} $between {
  lassign $key check from to
  set side [dict get {setup max hold min} $check]
  sta::with_output_to_variable report [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $side -format full_clock_expanded -digits 3]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $report -> timed]} {
    fail "no clock uncertainty in the $check path from $from to $to"
  }
  if {abs(abs($timed) - $uncertainty($check)) > 0.0005} {
    fail "the $check path from $from to $to is timed with $timed ps of uncertainty, not the clocks' own $uncertainty($check) ps"
  }
  puts "clock_offset: the $check paths from $from to $to are timed with the clocks' own $uncertainty($check) ps"
}

# Write the worst slack of each direction and check
# Each path is read before the next search, because the timer frees the
# paths of a search when the next one starts.
proc measure {shift} {
  set report $::out[expr {$shift eq "none" ? "" : "_$shift"}].rpt
  file delete $report
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
      if {![llength $paths]} {
        fail "no $check path from $from to $to"
      }

      # Take the worst slack and count endpoints and port paths
      set worst ""
      set endpoints {}
      set port_paths 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
          fail "$check path from $from to $to has slack $slack"
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        lappend endpoints [get_full_name [get_property $path endpoint]]
        if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
          incr port_paths
        }
      }
      set endpoints [llength [lsort -unique $endpoints]]

      # Stop on a port path, which this budget does not cover
      if {$port_paths} {
        fail "$port_paths $check paths from $from to $to start or end at a port"
      }
      puts $::results [format "slack %s %s %s %s %.3f %d" $shift $from $to $check $worst $endpoints]
      puts [format "clock_offset: %s shift %s, %s to %s %s worst %.3f ps over %d endpoints" \
        $::corner $shift $from $to $check $worst $endpoints]

      # Report the worst path in full and the ten worst endpoints
      set handle [open $report a]
      puts $handle "clock_offset: $::corner shift $shift, $from to $to $check\n"
      close $handle
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -format full_clock_expanded -digits 3 >> $report
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -format end -group_path_count 10 -digits 3 >> $report
    }
  }

  # Check that every report reached the file
  if {![file isfile $report]} {
    fail "no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set full [regexp -all {slack \((MET|VIOLATED)\)} $text]
  if {$full != 4} {
    fail "$report holds $full full path reports, not 4"
  }
  puts "clock_offset: wrote $report"
}

# Time the paths with both clock edges at time zero at their pins
measure none

# Shift axi_clk at its pin by each budget to cross-check it
# A late offset is a positive source latency and an early one a negative.
if {[info exists ::env(OFFSET_SHIFTS)] && $::env(OFFSET_SHIFTS) ne ""} {
  set shifts $::env(OFFSET_SHIFTS)
  if {[llength $shifts] % 2} {
    fail "cannot read OFFSET_SHIFTS '$shifts'"
  }
  foreach {shift value} $shifts {
    if {$shift ni {late early} || ![string is double -strict $value]} {
      fail "cannot read '$shift $value' in OFFSET_SHIFTS"
    }
    set latency [expr {$shift eq "late" ? $value : -$value}]
    set_clock_latency -source $latency [get_clocks axi_clk]
    puts $results "shift $shift $value"
    puts "clock_offset: $corner axi_clk $value ps $shift at its pin"
    measure $shift
    set_clock_latency -source 0 [get_clocks axi_clk]
  }
}

close $results
file rename -force $out.txt.partial $out.txt
puts "clock_offset: $corner wrote $out.txt"
puts "clock_offset: $corner PASS"
