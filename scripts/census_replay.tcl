# Layout census replay hooks

# Output folder and the pins to measure
# Each pin line holds "to" for an endpoint or "through" for a pin inside a
# path, then the pin's name as the database writes it.
set census_out $::env(CENSUS_REPLAY_OUT)
file mkdir $census_out
set census_pins {}
set pin_file [open $::env(CENSUS_PINS)]
foreach line [split [read $pin_file] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(to|through)\t(\S+)$} $line -> direction name]} {
    puts "census_replay: FAIL, unparsed pin line $line"
    exit 1
  }
  lappend census_pins $direction $name
}
close $pin_file
puts "census_replay: [expr {[llength $census_pins] / 2}] pins to measure"

# Write the cell names and masters of the database as it stands
proc census_snapshot {label} {
  set file [open $::census_out/$label.cells w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    puts $file "[$inst getName]\t$master"
    incr count
  }
  close $file
  puts "census_replay: $label holds $count cells"
}

# Write the worst hold path to or through each pin, per corner
proc census_hold_paths {label view} {
  set file [open $::census_out/$label.$view.hold w]
  puts $file "# pin\tcorner\tslack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
  set count 0
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {direction name} $::census_pins {
      if {[string first / $name] < 0} {
        set pin [get_ports $name]
      } else {
        set pin [get_pins $name]
      }
      # A pin that the coming repair makes is not there yet
      if {[llength $pin] == 0} {
        puts $file "$name\t$corner\tabsent\t-\t-\t-\t-"
        continue
      }
      if {[llength $pin] != 1} {
        puts "census_replay: FAIL, pin $name matches [llength $pin] pins"
        exit 1
      }
      set paths [find_timing_paths -path_delay min -$direction $pin -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts $file "[get_full_name $pin]\t$corner\t-\t-\t-\t-\t-"
        continue
      }
      set path [lindex $paths 0]
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      puts $file [format "%s\t%s\t%.3f\t%s\t%s\t%s\t%s" [get_full_name $pin] $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
      incr count
    }
  }
  close $file
  puts "census_replay: $label $view measured $count hold paths"
}

# Measure hold before a repair, as repair sees it and as the constraints set it
# The timer works on the wires that the stage last estimated, as repair
# does. Repair widens hold at the SRAM clock pins, so the second view takes
# that widening off to show what the constraints alone ask, then puts it
# back so that the repair that follows runs as in the flow.
proc census_measure {label} {
  census_snapshot $label
  census_hold_paths $label repair
  unset_clock_uncertainty -hold $::sram_clock_pins
  census_hold_paths $label constraints
  set_clock_uncertainty -hold $::sram_hold_uncertainty $::sram_clock_pins
}
