# Extraction for the ECO's timing

source [file join [file dirname [info script]] .. flow settings.tcl]
set rules_file $::env(RULES)
set rc_file $::env(RC)

# Read the layout
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Give the cuts the via resistance of the kit
# The technology LEF gives none, and the RC settings give it in kilohms.
set reader [open $rc_file]
set settings [read $reader]
close $reader
set vias 0
foreach {- via kilohms} [regexp -all -inline -line {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  incr vias
}
if {$vias == 0} {
  error "extract: $rc_file gives no via resistance"
}

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF) with $rules_file"
