# Re-rank path report

# Read the libraries, the netlist and the functional constraints
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design malabor_gs
read_sdc $::env(SDC)

# Write the constraints as they were taken, exceptions included
write_sdc $::env(SDC_OUT)
puts "rerank_paths: clk period [get_property [get_clocks clk] period]"

# Report the worst setup path into each active-set register
set names [split [string trim [read [open $::env(PINS)]]] "\n"]
set report [open $::env(REPORT) w]
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "rerank_paths: no pin $name"
  }
  with_output_to_variable text [list report_checks -to $pin -path_delay max -format full -digits 1]
  puts $report $text
}
close $report
puts "rerank_paths: reported [llength $names] pins"
