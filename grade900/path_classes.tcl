# Worst setup paths by class

source [file join [file dirname [info script]] .. kit2 settings.tcl]
set database $::env(CLASS_DB)
set out $::env(CLASS_OUT)
set count [expr {[info exists ::env(CLASS_COUNT)] ? $::env(CLASS_COUNT) : 20000}]
set tree [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)}]

# Read the layout at the slow corner
read_db $database
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
puts "path_classes: read $database, [file tail $::env(SDC)], wires by $wires, clock tree [expr {$tree ? "propagated" : "ideal"}]"

# Setup uncertainty of each clock, which the functional constraints set alike
set clock_uncertainty 36.0

# Take the worst path to each endpoint
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 1e30]
if {![llength $paths]} {
  error "path_classes: no setup path"
}

# Split each path into clock, cell, wire and SRAM delay
set handle [open $out.partial w]
puts $handle [join {slack start end start_clock end_clock launch_latency capture_latency data cell wire sram stages} \t]
set block [ord::get_db_block]
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "path_classes: slack $slack on a path to [get_full_name [get_property $path endpoint]]"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [expr {[llength [get_property $path startpoint_clock]] ? [get_name [get_property $path startpoint_clock]] : "none"}]
  set end_clock [expr {[llength [get_property $path endpoint_clock]] ? [get_name [get_property $path endpoint_clock]] : "none"}]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set previous $first
  set cell 0.0
  set wire 0.0
  set sram 0.0
  set stages 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    if {[get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $delay}]
      incr stages
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $arrival
  }

  # Take the clock arrivals from the path's skew and capture latency
  # The timer's skew of a path inside one clock holds that clock's setup
  # uncertainty less the reconvergence credit, and that of a crossing
  # holds neither. The first point is the start's output, so its arrival
  # holds the launch latency and the clock to output delay.
  set capture [expr {1e12 * [$path target_clk_delay]}]
  set launch [expr {$capture + 1e12 * ([$path clk_skew] + [$path check_crpr])}]
  if {$start_clock eq $end_clock} {
    set launch [expr {$launch - $clock_uncertainty}]
  }
  set access [expr {$first - $launch}]
  if {![get_property $start is_port] && [lsearch -exact $macro_masters [get_property [get_cells -of_objects $start] ref_name]] >= 0} {
    set sram $access
  } else {
    set cell [expr {$cell + $access}]
  }
  set data [expr {$previous - $launch}]
  puts $handle [join [list [format %.1f $slack] [get_full_name $start] [get_full_name $end] $start_clock $end_clock \
    [format %.1f $launch] [format %.1f $capture] [format %.1f $data] [format %.1f $cell] [format %.1f $wire] \
    [format %.1f $sram] $stages] \t]
}
close $handle
file rename -force $out.partial $out
puts "path_classes: wrote [llength $paths] endpoints to $out"
