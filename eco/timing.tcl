# ECO timing set-up

set eco_dir [file dirname [info script]]

# Read the cells of a kit at both corners
proc read_eco_corners {lib_dir} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib_dir/[file tail $lib]
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib_dir/[file tail $lib]
  }
  foreach lib $::macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

# Read the constraints behind the clock tree
proc read_eco_constraints {sdc rc_file} {
  set ::clock_tree_built 1
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  source $rc_file
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Extract the routed wires in OpenROAD and time them at both corners
# The router's own extraction reads more wire capacitance than sign-off's
# extractor from the same rules, and so less setup slack. Repair would then
# chase misses that sign-off does not see, so the ECO times the wires as
# sign-off's extractor reads them.
proc extract_for_timing {rules_file rc_file spef} {
  set def [file rootname $spef]_extraction.def
  write_def $def
  set ::env(DEF) $def
  set ::env(SPEF) $spef
  set ::env(RULES) $rules_file
  set ::env(RC) $rc_file
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  puts "eco: extracting $def with $rules_file"
  exec $openroad -no_init -exit -threads $::eco_threads [file join $::eco_dir extract.tcl] >@ stdout 2>@ stderr
  file delete $def
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
