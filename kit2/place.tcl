# Placement

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $place_threads

# Read the power grid and the constraints
read_db $results/2_pdn.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[llength $opt_config] > 0} {
  set_opt_config {*}$opt_config
}
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "place: read $results/2_pdn.odb and [file tail $::env(SDC)]"

# Stop on unconstrained endpoints, unclocked registers and loops
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  error "place: the constraints leave gaps, listed in $reports/check_setup.rpt"
}

# Keep placement's own repair off the scan enable, whose tree is planned
set_dont_touch [get_nets scan_en]

# Spread the cells
puts "place: global placement"
global_placement -timing_driven -density $place_density

# Plan the scan enable tree on the placed flops
unset_dont_touch [get_nets scan_en]
source [file join [file dirname [info script]] scan_enable.tcl]

# Buffer the ports and repair slew, load and fanout
puts "place: port buffers and electrical repair"
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# Legalize
puts "place: detailed placement"
detailed_placement
check_placement

# Save the placement
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells $tap_cell $results/3_place.v
puts "place: wrote $results/3_place.odb, 3_place.def and 3_place.v"
