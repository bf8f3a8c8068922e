# Hand-off corner libraries

source [file join [file dirname [info script]] .. flow settings.tcl]

# Take the flow's libraries of one corner from the kit's folder
# The ECO's views take the same files from the updated kit.
switch -- $::env(HANDOFF_CORNER) {
  slow {set corner_libs $slow_libs}
  fast {set corner_libs $fast_libs}
  default {error "handoff: unknown corner $::env(HANDOFF_CORNER)"}
}
set corner_libs [lmap lib $corner_libs {file join $::env(HANDOFF_LIB_DIR) [file tail $lib]}]

# Read them with the SRAMs' typical views
foreach lib [concat $corner_libs $macro_libs] {
  if {![file exists $lib]} {
    error "handoff: no library $lib"
  }
  read_liberty $lib
}
