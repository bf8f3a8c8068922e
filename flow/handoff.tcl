# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff
set_thread_count 4

# Read the final database
read_db $results/6_final.odb
puts "handoff: read $results/6_final.odb for the $corner corner"

# Read one corner only
# With both corners loaded, the fast view took the slow clock-to-output and
# would hide hold misses at the chip level.
if {$corner eq "slow"} {
  set corner_libs $slow_libs
} else {
  set corner_libs $fast_libs
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}

# Read the constraints without the driving cells
# A driving cell on the clock port would count into every arc of the view.
set ::clock_tree_built 1
read_sdc $handoff/malabor_gs_views.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Write the timing view
write_timing_model -library_name malabor_gs_$corner $handoff/malabor_gs_$corner.lib
puts "handoff: wrote $handoff/malabor_gs_$corner.lib"

# Write the abstract and netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/malabor_gs.lef
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $handoff/malabor_gs.v
  puts "handoff: wrote $handoff/malabor_gs.lef and malabor_gs.v"
}
