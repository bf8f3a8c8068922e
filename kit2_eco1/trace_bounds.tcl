# Paths and nets behind the counter level's changed bounds
#
# Reads one database's hand-off views at one corner and reports the paths that
# bound the start's hold and clock offset budget, with the loads and wires of
# the nets on them. Run it on the views of malabor_gs_kit2 and of
# malabor_gs_kit2_eco1 and compare the two reports:
#   TRACE_VIEWS=build/handoff/kit2_eco1 TRACE_CORNER=fast TRACE_MODE=shift \
#     HANDOFF_LIB_DIR=build/kit_update/lib sta -no_init -exit kit2_eco1/trace_bounds.tcl

set views $::env(TRACE_VIEWS)
set corner $::env(TRACE_CORNER)
set mode $::env(TRACE_MODE)
set ::env(HANDOFF_CORNER) $corner
source [file join [file dirname [info script]] .. scripts handoff_libs.tcl]

foreach file [list malabor_gs.v malabor_gs_$corner.spef malabor_gs_${mode}_$corner.sdc] {
  if {![file isfile $views/$file]} {
    error "trace_bounds: no file $views/$file"
  }
}
read_verilog $views/malabor_gs.v
link_design malabor_gs
read_spef $views/malabor_gs_$corner.spef
read_sdc $views/malabor_gs_${mode}_$corner.sdc

# Print a net's pins and cells
proc net_loads {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  puts "trace_bounds: net [get_full_name $net] at $pin"
  foreach p [get_pins -of_objects $net] {
    puts "trace_bounds:   [get_full_name $p] [get_property [get_cells -of_objects $p] ref_name]"
  }
}

set fields {fanout cap slew}
switch -- "$mode $corner" {
  "shift fast" {
    # Hold bound of the start
    report_checks -from [get_ports {scan_in[1]}] -path_delay min -fields $fields -format full_clock_expanded
  }
  "func fast" {
    # Early side of the clock offset budget
    report_checks -from [get_pins {u_axi.req_wstrb[0]$_DFFE_PP_/CLK}] \
        -to [get_pins {u_regs.cfg_delay_limit[3]$_SDFFE_PP1P_/D}] -path_delay min -fields $fields -format full_clock_expanded
    net_loads load_slew11131/Y
  }
  "func slow" {
    # Late side of the clock offset budget
    report_checks -from [get_pins {u_axi.req$_SDFFE_PP0P_/CLK}] \
        -to [get_pins {u_regs.counters[225]$_SDFFE_PP0P_/D}] -path_delay max -fields $fields -format full_clock_expanded
    report_checks -from [get_clocks axi_clk] -to [get_clocks clk] -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    net_loads hold14268/Y
  }
  default {
    error "trace_bounds: no trace for mode $mode at $corner"
  }
}
