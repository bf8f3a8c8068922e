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
# does. Repair may widen hold at the SRAM clock pins, so the second view
# takes that widening off to show what the constraints alone ask, then puts
# it back so that the repair that follows runs as in the stage. The margin
# is the one that the repair after the hook aims at.
proc census_measure {label margin pins uncertainty} {
  census_snapshot $label
  set file [open $::census_out/$label.margin w]
  puts $file "hold_margin\t$margin\nwidened_pins\t[llength $pins]\nwidened_uncertainty\t$uncertainty"
  close $file
  census_hold_paths $label repair
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -hold $pins
    census_hold_paths $label constraints
    set_clock_uncertainty -hold $uncertainty $pins
  } else {
    file copy -force $::census_out/$label.repair.hold $::census_out/$label.constraints.hold
    puts "census_replay: $label has no widened hold, so both views are the same"
  }
  set ::census_armed 1
}

# Snapshot before a repair that ends the replay
proc census_mark {label} {
  census_snapshot $label
  set ::census_armed 1
}

# Let an earlier electrical repair run unmeasured
proc census_pass {} {
  set ::census_armed 1
}

# Guard the repairs
# Every repair of the stage must follow a hook. A repair that the stage
# runs from a loop, a procedure or a sourced file has none, so it stops the
# replay rather than adding cells that no step accounts for.
set census_armed 0
set census_repairs 0
foreach command {repair_timing repair_design} {
  if {[info commands $command] eq ""} {
    puts "census_replay: FAIL, the router has no command $command"
    exit 1
  }
  rename $command census_real_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    if {!$::census_armed} {
      puts "census_replay: FAIL, @COMMAND@ $args ran without a hook before it"
      exit 1
    }
    set ::census_armed 0
    incr ::census_repairs
    uplevel 1 [list census_real_@COMMAND@ {*}$args]
  }]
}

# Check that the replay ran every hooked repair
proc census_finish {expected} {
  puts "census_replay: $::census_repairs repairs ran, each after its hook"
  if {$::census_repairs != $expected} {
    puts "census_replay: FAIL, the stage script has $expected repairs"
    exit 1
  }
}
