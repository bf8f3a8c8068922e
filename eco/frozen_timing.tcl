# Frozen layout timing on the kit's and the scaled wires

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set start $::env(ECO_START)
set kit $::env(KIT_UPDATE)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set eco_threads $::env(ECO_THREADS)
set_thread_count $eco_threads

# Read the frozen database with the installed kit
read_db $start
read_corners
read_eco_constraints $::env(SDC) $platform_dir/setRC.tcl
puts "frozen: read $start"

# Time it on the kit's wires, then on the scaled ones
foreach {label rules_file rc_file} [list \
    kit $platform_dir/rcx_patterns.rules $platform_dir/setRC.tcl \
    scaled $kit/rcx_patterns.rules $kit/setRC.tcl] {
  extract_for_timing $rules_file $rc_file $results/6_frozen_$label.spef
  report_corners $label $reports/6_frozen_$label.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_frozen_${label}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_frozen_${label}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_frozen_${label}_limits.rpt
  file delete $results/6_frozen_$label.spef
}
