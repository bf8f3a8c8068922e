# SRAM input timing on estimated or extracted wires

source [file join [file dirname [info script]] .. kit2 settings.tcl]
set mode $::env(ESTIMATE_MODE)
set database $::env(ESTIMATE_DATABASE)
set out $::env(ESTIMATE_OUT)
if {$mode ni {placement global_routes extracted}} {
  error "estimate_error: ESTIMATE_MODE is '$mode', not placement, global_routes or extracted"
}

# Check the inputs
set inputs [concat [list $tech_lef] $cell_lefs $macro_lefs $slow_libs $fast_libs $macro_libs \
    [list $database.def $::env(SDC) $platform_dir/setRC.tcl]]
if {$mode eq "extracted"} {
  lappend inputs $database.spef
}
foreach input $inputs {
  if {![file readable $input]} {
    error "estimate_error: missing $input"
  }
}

# Read the layout at both corners
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $database.def
read_corners
puts "estimate_error: read $database.def with the kit in $platform_dir"

# Read the constraints as the repair stages do
# The SRAM clock pins keep the constraints' own hold uncertainty, so that
# both sides are timed as sign-off times them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Estimate the wires from the placement or the global routes, or read the
# extracted ones
if {$mode eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "estimate_error: estimated the wires from the placement"
} elseif {$mode eq "global_routes"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # Remove the routed wires, which global route would otherwise keep
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "estimate_error: removed the routed wires of $removed nets"
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  puts "estimate_error: estimated the wires from new global routes"
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $database.spef
  }
  puts "estimate_error: read $database.spef at both corners"
}

# Name the store and bank of an SRAM
proc sram_store {name} {
  foreach {pattern store} {
    {^u_flow\.banks\[([0-9]+)\]\.}  flow
    {^u_sender\.banks\[([0-9]+)\]\.} sender
    {^u_class\.link_bank\[([0-9]+)\]\.} class
  } {
    if {[regexp $pattern $name - bank]} {
      return [list $store $bank]
    }
  }
  error "estimate_error: SRAM $name belongs to no known store"
}

# Time the worst hold path to each SRAM input, rising and falling
# Each line gives the slack, the wire delay, the driver's stage delay, and
# the arrival at the path's start, the arrival at the pin and the required
# time there.
set writer [open $out.tmp w]
puts $writer "mode $mode database $database"
set pins 0
foreach master $macro_masters {
  foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
    set name [get_full_name $macro]
    lassign [sram_store $name] store bank
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set pin_name [get_full_name $pin]
      set net [get_full_name [get_nets -of_objects $pin]]
      set kind [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
      foreach corner {slow fast} {
        foreach edge {rise fall} {
          set path_end [find_timing_paths -${edge}_to $pin -path_delay min -scenes $corner]
          if {[llength $path_end] != 1} {
            error "estimate_error: no hold path to $pin_name ($edge) at $corner"
          }
          set points [get_property $path_end points]
          if {[llength $points] < 3} {
            error "estimate_error: the hold path to $pin_name has [llength $points] points"
          }
          lassign [lrange $points end-2 end] input output end
          set driver [get_property $output pin]
          if {[get_full_name [get_nets -of_objects $driver]] ne $net} {
            error "estimate_error: [get_full_name $driver] does not drive $net"
          }
          set wire [expr {[get_property $end arrival] - [get_property $output arrival]}]
          set stage [expr {[get_property $end arrival] - [get_property $input arrival]}]
          set slack [get_property $path_end slack]
          set start [get_property [lindex $points 0] arrival]
          set arrival [get_property $end arrival]
          # The points carry no required time, so it is taken from the slack.
          set required [expr {$arrival - $slack}]
          puts $writer [format "pin %s %s %s %s %s %s %.3f %.3f %.3f %.3f %.3f %.3f %s" $pin_name $store $bank $kind \
              $corner $edge $slack $wire $stage $start $arrival $required \
              [get_property [get_cells -of_objects $driver] ref_name]]
        }
      }
      incr pins
    }
    puts "estimate_error: $name done, $pins SRAM inputs so far"
  }
}
puts $writer "pins $pins"
close $writer
file rename -force $out.tmp $out
puts "estimate_error: wrote $pins SRAM inputs to $out"
