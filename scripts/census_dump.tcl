# Layout census dump

# Database and output
set database $::env(CENSUS_DB)
set out $::env(CENSUS_OUT)
if {![file isfile $database]} {
  puts "census_dump: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set file [open $out.tmp w]
puts $file "# census dump of $database"

# Write every cell but the fillers
# Fillers are only counted, because the routed databases hold half a
# million of them.
set fillers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fillers
    continue
  }
  set box [$inst getBBox]
  puts $file [format "I\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d" [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
    [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] [$master isBlock]]
  incr cells

  # Write each connected pin with its direction
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file "P\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[$net getName]"
  }
}
puts $file "F\tfillers\t$fillers"

# Write the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $file [format "B\t%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] [$bterm getIoType] [$net getName] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Write the signal type of each net
foreach net [$block getNets] {
  puts $file "N\t[$net getName]\t[$net getSigType]"
}
puts $file "E\tend"
close $file
file rename -force $out.tmp $out
puts "census_dump: $database has $cells cells and $fillers fillers, written to $out"
