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
# Cut the paths from scan_en itself, as the repair stages do
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Extract the routed wires as sign-off's extractor reads them
# The router's own extractor read 7.7% more wire capacitance than
# OpenROAD's from the same rules on a layout of this block, and so less
# setup slack than sign-off. The ECO's extraction step reads the parasitics
# once for each corner.
puts "finish: extraction"
source [file join [file dirname [info script]] .. eco timing.tcl]
set eco_threads $route_threads
extract_for_timing $platform_dir/rcx_patterns.rules $platform_dir/setRC.tcl $results/6_final.spef

# Report timing, clocks and limits
report_corners final $reports/6_final.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/6_final_hold.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt

# Count cells and area
# Utilization counts cells, taps and macros over the core, as sign-off
# does, and leaves the filler cells out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set hold_buffers 0
set clock_buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/6_final_summary.rpt w]
puts $summary [format "%-32s %10d" "cells and taps" $cells]
puts $summary [format "%-32s %10d" "hold buffers" $hold_buffers]
puts $summary [format "%-32s %10d" "clock tree buffers" $clock_buffers]
puts $summary [format "%-32s %10.1f" "cell and tap area (um2)" $cell_area]
puts $summary [format "%-32s %10.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts "finish: $cells cells and taps, [format %.1f $cell_area] um2, [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of the core"
