# Power grid

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set_thread_count $threads

# Read the floorplan
read_db $results/1_floorplan.odb
puts "pdn: read $results/1_floorplan.odb"

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails along the rows and straps over rows and macros
# M6 runs along the strip over the macros, where it is the only free
# layer in that direction, so its straps are kept at twice the M5 pitch.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# Join the layers
# The stacked vias from M6 up to M9 need a wider cut pitch than the
# default, or the V6 and V8 cuts break the kit's spacing rules. Their V6
# cuts are plain squares, because the long cuts of the kit's wide power
# rule stand only 34 nm apart along the strip, where the kit wants 45 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $top_via_cut_pitch -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_via_cut_pitch

# Join the macros' M4 supply stripes to the M5 straps above them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# Build the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $results/2_pdn.odb
puts "pdn: wrote $results/2_pdn.odb"
