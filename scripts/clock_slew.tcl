# Clock tree slew

# Mode, corner and output
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)

# Stop with a FAIL line
proc fail {message} {
  puts "clock_slew: $::mode $::corner FAIL, $message"
  exit 1
}

# Pick the corner's libraries from the layout settings
source [file join [file dirname [info script]] .. flow settings.tcl]
switch $corner {
  SS { set libraries $slow_libs }
  FF { set libraries $fast_libs }
  TT { set libraries [lmap library $slow_libs {regsub {_SS_} $library {_TT_}}] }
  default { fail "no corner $corner" }
}
foreach library [concat $libraries $macro_libs] {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}

# Read the layout and the mode's constraints
# The port budgets do not change any slew, so the constraints are read as
# before the tree, without the registers' mean clock arrival.
read_verilog $::env(NETLIST)

# Link with no black box
# The timer would take a cell that no library holds as a black box and
# stop the tree walk there, so such a cell fails the run. On the updated
# kit that is any banned cell.
link_design -no_black_boxes malabor_gs
if {[catch {get_cells -quiet *}]} {
  fail "the netlist holds a cell that no library read has"
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "clock_slew: read [llength $libraries] cell libraries, $::env(NETLIST), $::env(SPEF) and $::env(SDC)"

# Take each clock's limit as the timer took it
# A limit on the whole design also caps the clock pins, so it joins the
# clock-path limit of every clock.
write_sdc $out.sdc
set limits [dict create]
set design_limit ""
set file [open $out.sdc]
foreach line [split [read $file] "\n"] {
  if {![string match "set_max_transition *" $line]} {
    continue
  }
  if {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> value clock]} {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock [expr {double($value)}]
    }
  } elseif {[regexp {^set_max_transition ([0-9.]+) \[current_design\]$} $line -> value]} {
    set design_limit [expr {double($value)}]
  } elseif {![string match "set_max_transition -data_path *" $line]} {
    fail "unparsed line in the constraints as read: $line"
  }
}
close $file
if {$design_limit ne ""} {
  dict for {clock value} $limits {
    dict set limits $clock [expr {min($value, $design_limit)}]
  }
}

# Collect the clock tree pins from each clock's ports
# A cell is passed where the timer carries the clock through it, so buffers,
# inverters, clock gates and any mux are walked, and registers and SRAMs
# end the walk.
set tree [dict create]
set drivers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {[llength $net] != 1} {
      fail "no net at the source [get_full_name $source] of $name"
    }
    lappend nets $net
    lappend drivers [get_full_name $source]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict lappend tree [get_full_name $pin] $name
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[sta::is_clock $output] && [llength $next] == 1} {
          dict lappend tree [get_full_name $output] $name
          lappend drivers [get_full_name $output]
          lappend nets $next
        }
      }
    }
  }
}
if {[dict size $tree] == 0} {
  fail "no clock tree pin found"
}

# Require extracted parasitics on every net of the tree
# The report escapes brackets in names, and lists partly annotated drivers
# after the unannotated ones.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  if {[string match " *" $line]} {
    lappend unannotated [string map {\\ ""} [string trim $line]]
  }
}
foreach driver $drivers {
  if {$driver in $unannotated} {
    fail "the net of $driver has no parasitics"
  }
}

# Judge each pin's slew against its clock's limit
set rows {}
set worst [dict create]
set over 0
dict for {name clocks} $tree {
  set limit ""
  foreach clock [lsort -unique $clocks] {
    if {![dict exists $limits $clock]} {
      fail "the constraints set no clock-path slew limit on $clock"
    }
    if {$limit eq "" || [dict get $limits $clock] < $limit} {
      set limit [dict get $limits $clock]
    }
  }
  set pin [sta::find_pin $name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    fail "no slew at $name ($slew)"
  }

  # Sort the pin by kind for the summary
  set cell [$pin instance]
  set library_cell [get_lib_cells -of_objects $cell]
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    set kind buffer
  } elseif {[get_property $library_cell is_memory]} {
    set kind SRAM
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } else {
    set kind gate
  }
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$slew > $limit} {
    incr over
  }
  lappend rows [list $slew $limit $kind [join [lsort -unique $clocks] ,] $name]
}
set rows [lsort -real -decreasing -index 0 $rows]

# Write every pin, worst first
set file [open $out.slew w]
puts $file [format "%-9s %-9s %-8s %-8s %s" "slew(ps)" "limit(ps)" kind clock pin]
foreach row $rows {
  puts $file [format "%-9.2f %-9g %-8s %-8s %s" {*}$row]
}
close $file

# Report the worst pin of each kind and the ten worst over the limit
dict for {clock limit} $limits {
  puts [format "clock_slew: %s %s limit on %s %g ps" $mode $corner $clock $limit]
}
foreach kind {register SRAM gate buffer} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slew name
    puts [format "clock_slew: %s %s worst %s pin %.1f ps at %s" $mode $corner $kind $slew $name]
  }
}
foreach row [lrange $rows 0 [expr {min($over, 10) - 1}]] {
  lassign $row slew limit kind clock name
  puts [format "clock_slew: %s %s over: %.1f ps at %s (%s, limit %g ps)" $mode $corner $slew $name $kind $limit]
}
lassign [lindex $rows 0] slew limit kind clock name
puts [format "clock_slew: %s %s worst %.1f ps at %s, %d of %d tree pins over the limit" \
  $mode $corner $slew $name $over [llength $rows]]
if {$over > 0} {
  fail "$over clock tree pins over the limit"
}
puts "clock_slew: $mode $corner PASS"
