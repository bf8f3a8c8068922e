# Slew against each pin's own Liberty limit

source [file join [file dirname [info script]] .. kit2 settings.tcl]
set database $::env(LIMITS_DB)
set spef $::env(LIMITS_SPEF)
set report_file $::env(LIMITS_REPORT)
set_thread_count $threads

# Read a Liberty file's slew limits, in ps
# Each pin keeps its own max_transition, and each cell the library's
# default_max_transition, so that the check takes them from the file itself.
proc read_limits {file} {
  set channel [open $file rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $file]} {
    set text [zlib gunzip $text]
  }
  set scale ""
  set default ""
  set cell ""
  set cells 0
  set depth 0
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit]} {
      set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    } elseif {[regexp {^\s*default_max_transition\s*:\s*([-+.0-9eE]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      incr cells
      set ::cell_default($cell) $default
      set ::cell_scale($cell) $scale
    } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind pin]} {
      lappend pins [list $pin $depth]
    } elseif {[regexp {^\s*max_transition\s*:\s*([-+.0-9eE]+)} $line -> value] && [llength $pins]} {
      if {$scale eq ""} {
        error "limits: $file gives max_transition before its time_unit"
      }
      set ::own_limit($cell/[lindex $pins end 0]) [expr {$value * $scale}]
    }
    incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
    incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
    while {[llength $pins] && $depth <= [lindex $pins end 1]} {
      set pins [lrange $pins 0 end-1]
    }
  }
  if {$scale eq "" || $default eq ""} {
    error "limits: $file has no time_unit or default_max_transition"
  }
  return $cells
}

# Read the slow corner's limits
# The macros have one typical view, which serves every corner. The updated
# kit's SLVT flop libraries hold no cell, since the kit bans those flops.
set libs [concat $slow_libs $macro_libs]
foreach lib $libs {
  set count [read_limits $lib]
  puts "limits: read $count cells of [file tail $lib]"
}
foreach cell [array names cell_default] {
  set cell_default($cell) [expr {$cell_default($cell) * $cell_scale($cell)}]
}

# Read the layout at the slow corner
if {![file exists $database]} {
  error "limits: no database $database"
}
read_db $database
foreach lib $libs {
  read_liberty $lib
}
set_cmd_units -time ps
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Take scan_en off its constant
# The timer checks no slew on a net that case analysis holds, so with the
# functional constraints every scan enable pin would pass unseen.
unset_case_analysis [get_ports scan_en]

# Time the built clock trees
set_propagated_clock [all_clocks]

# Read the extracted wires
# Placement estimates read 721 ps at the scan enable trunk of the grade's
# routed layout, where its extracted wires give 202 ps, so the check takes
# extracted wires only.
if {![file exists $spef]} {
  error "limits: no parasitics $spef"
}
read_spef $spef
set wires "extracted wires from $spef"
puts "limits: timing $database with $wires"

# Check every pin of every cell
set checked 0
set over {}
set worst {}
set unknown {}
set unlimited 0
set unlimited_worst {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  foreach pin [get_pins -of_objects $inst] {
    set name [get_full_name $pin]
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {![info exists cell_default($cell)]} {
      lappend unknown $name
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$fall > $slew} {
      set slew $fall
    }

    # Take the pin's own limit, else its bus's, else the library's on outputs
    # The timer applies default_max_transition to outputs only, so an input
    # pin without a limit of its own is listed and not judged.
    regsub {\[[0-9]+\]$} $port {} bus
    if {[info exists own_limit($cell/$port)]} {
      set limit $own_limit($cell/$port)
      set rule pin
    } elseif {[info exists own_limit($cell/$bus)]} {
      set limit $own_limit($cell/$bus)
      set rule bus
    } elseif {$direction ne "input" && $cell_default($cell) ne ""} {
      set limit $cell_default($cell)
      set rule library
    } else {
      incr unlimited
      if {$unlimited_worst eq "" || $slew > [lindex $unlimited_worst 1]} {
        set unlimited_worst [list $name $slew $cell_default($cell)]
      }
      continue
    }
    incr checked
    set row [list $name $limit $slew [expr {$limit - $slew}] $rule]
    lappend worst $row
    if {$slew > $limit} {
      lappend over $row
    }
  }
}
if {[llength $unknown]} {
  error "limits: [llength $unknown] pins belong to cells that no slow-corner Liberty holds, first [lindex $unknown 0]"
}
if {$checked == 0} {
  error "limits: no pin was checked"
}

# Write the report
set over [lsort -real -index 3 $over]
set worst [lrange [lsort -real -index 3 $worst] 0 9]
set report [open $report_file w]
puts $report "Slew at the slow corner against each pin's own Liberty limit"
puts $report "Database $database, $wires"
puts $report ""
puts $report [format "%-10s %8d" "checked" $checked]
puts $report [format "%-10s %8d" "over" [llength $over]]
puts $report [format "%-10s %8d" "no limit" $unlimited]
foreach {title rows} [list "Pins over their limit" $over "Least margin" $worst] {
  puts $report ""
  puts $report $title
  puts $report ""
  if {[llength $rows] == 0} {
    puts $report "none"
    continue
  }
  puts $report [format "%-60s %8s %8s %8s  %s" Pin "Limit" "Slew" "Margin" "Limit from"]
  foreach row $rows {
    lassign $row name limit slew margin rule
    puts $report [format "%-60s %8.1f %8.1f %8.1f  %s" $name $limit $slew $margin $rule]
  }
}
if {$unlimited_worst ne ""} {
  lassign $unlimited_worst name slew default
  puts $report ""
  puts $report "Input pins without a limit of their own, not judged: $unlimited, worst $name at [format %.1f $slew] ps (library default [format %.1f $default] ps)"
}
close $report
puts "limits: wrote $report_file"

# Judge
lassign [lindex [expr {[llength $over] ? $over : $worst}] 0] name limit slew
if {[llength $over]} {
  puts "limits: FAIL, [llength $over] of $checked pins over their limit at the slow corner, worst $name [format %.1f $slew] ps (at most [format %.1f $limit])"
  exit 1
}
puts "limits: PASS, $checked pins within their limit at the slow corner, least margin $name [format %.1f $slew] ps (at most [format %.1f $limit])"
