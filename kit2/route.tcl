# Routing

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $route_threads

# Read the clock tree at both corners
read_db $results/4_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
# Cut the paths from scan_en itself, which sign-off holds constant in both
# modes, so that repair times the shift paths and leaves the planned
# enable tree alone.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Widen hold at the SRAM clock pins for repair
set sram_clock_pins {}
foreach master $macro_masters {
  foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend sram_clock_pins {*}[get_pins -of_objects $macro -filter "is_clock"]
  }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
if {[llength $opt_config] > 0} {
  set_opt_config {*}$opt_config
}
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "route: read $results/4_cts.odb"

# Route globally
# A route with overflow stops here, before detailed routing.
puts "route: global route"
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
report_corners groute $reports/5_global_route.rpt

# Repair on global routes
puts "route: repair on global routes"
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# Repair the slew of hold buffers on long wires, then hold once more
# Hold repair puts its buffers beside the driver, so a weak one can end up
# driving a whole bus wire to an SRAM. The last round of hold repair can
# do that again, so slew is repaired once more after it.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners repaired $reports/5_global_route_repair.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_global_route_hold.rpt

# Route in detail
puts "route: detailed route on $route_threads threads"
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# Fill every row, keeping the taps
puts "route: filler cells"
filler_placement $filler_cells
global_connect
check_placement

# Save the routed design
write_db $results/5_route.odb
puts "route: wrote $results/5_route.odb"
