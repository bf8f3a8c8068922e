# Final database and timing on extracted wires

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $route_threads

# Read the routed design
read_db $results/5_route.odb
puts "finish: read $results/5_route.odb"

# Save the final database before extraction
# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results/6_final.v
puts "finish: wrote $results/6_final.odb, 6_final.def and 6_final.v"

# Check the routed wires
puts "finish: design rule check"
drt::check_drc -output_file $reports/6_drc.rpt

# Read the constraints at both corners
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Extract the routed wires
puts "finish: extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# Report timing, clocks and limits
report_corners final $reports/6_final.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/6_final_hold.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_design_area
