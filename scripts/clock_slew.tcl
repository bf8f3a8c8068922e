# Clock tree slew

# Read one corner's libraries, the netlist, its parasitics and one mode's constraints
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design malabor_gs
read_spef $::env(SPEF)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the constraints as they were taken, with their slew limits
write_sdc $::env(SDC_OUT)

# Print the worst slew at each pin of the clock tree
set names [split [string trim [read [open $::env(PINS)]]] "\n"]
set out [open $::env(REPORT) w]
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_slew: no pin $name"
  }
  puts $out "$name [get_property $pin slew_max]"
}
close $out
puts "clock_slew: measured [llength $names] pins"
