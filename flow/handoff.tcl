# Hand-off views

set database $::env(HANDOFF_DB)
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)

# Read the final database
read_db $database
puts "handoff: read $database for the $corner corner"

# Read one corner only
# With both corners loaded, the fast view took the slow clock-to-output and
# would hide hold misses at the chip level.
source [file join [file dirname [info script]] .. scripts handoff_libs.tcl]
read_spef $handoff/malabor_gs_$corner.spef

# Read the constraints without the driving cells
# A driving cell on the clock port would count into every arc of the view.
# Scan enable gets its own arcs, so case analysis is taken off.
read_sdc $handoff/work/malabor_gs_views_$corner.sdc
unset_case_analysis [get_ports scan_en]

# Write the timing view
write_timing_model -library_name malabor_gs_$corner $handoff/malabor_gs_$corner.lib
puts "handoff: wrote $handoff/malabor_gs_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/malabor_gs.lef
  puts "handoff: wrote $handoff/malabor_gs.lef"
}
