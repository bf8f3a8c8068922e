# SRAM input estimate error table

# Read one side's timing of the SRAM inputs
proc read_side {file mode} {
  if {![file readable $file]} {
    error "estimate_error: missing $file"
  }
  set reader [open $file]
  set lines [split [string trimright [read $reader] \n] \n]
  close $reader
  if {![regexp {^mode (\S+) database (\S+)$} [lindex $lines 0] - found database]} {
    error "estimate_error: $file does not start with its mode line"
  }
  if {$found ne $mode} {
    error "estimate_error: $file holds $found timing, not $mode"
  }
  if {![regexp {^pins ([0-9]+)$} [lindex $lines end] - pins]} {
    error "estimate_error: $file has no closing pin count, so its run did not finish"
  }
  set side [dict create]
  set number {-?[0-9]+\.[0-9]+}
  set pattern "^pin (\\S+) (flow|sender|class) (\[0-9\]+) (\\S+) (slow|fast) (rise|fall)[string repeat " ($number)" 6] (\\S+)\$"
  foreach line [lrange $lines 1 end-1] {
    if {![regexp $pattern $line - pin store bank kind corner edge slack wire stage start arrival required driver]} {
      error "estimate_error: $file: cannot parse '$line'"
    }
    if {[dict exists $side $pin $corner $edge]} {
      error "estimate_error: $file times $pin $corner $edge twice"
    }
    dict set side $pin $corner $edge [list $slack $wire $stage $start $arrival $required]
    dict set side $pin info [list $store $bank $kind]
  }
  if {[dict size $side] != $pins} {
    error "estimate_error: $file names [dict size $side] SRAM inputs, its count says $pins"
  }
  return [list $database $side]
}

# Median of a list
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# Arguments
lassign $argv extracted_file out
set estimate_files [lrange $argv 2 end]
if {[llength $estimate_files] == 0} {
  error "usage: estimate_error_table.tcl EXTRACTED OUT ESTIMATE..."
}

# Thresholds of the counts, in ps
# Repair times hold into the SRAMs with 12 ps more uncertainty than the
# constraints' 8 ps, on top of its 20 ps hold margin.
set extra_uncertainty 12
set margin_and_extra 32

lassign [read_side $extracted_file extracted] database extracted
puts "estimate_error: extracted timing of [dict size $extracted] SRAM inputs of $database"

# Check that extraction gave every SRAM input a wire
# A wire of exactly zero delay means that the net had no parasitics.
dict for {pin timing} $extracted {
  foreach corner {slow fast} {
    foreach edge {rise fall} {
      if {[lindex [dict get $timing $corner $edge] 1] == 0.0} {
        error "estimate_error: $pin has no extracted wire at $corner"
      }
    }
  }
}

# Groups of the table
set groups {
  "flow-state, all banks" {$store eq "flow"}
  "flow-state, bank 7" {$store eq "flow" && $bank == 7}
  "sender" {$store eq "sender"}
  "class link" {$store eq "class"}
  "every SRAM" {1}
  "write data, every SRAM" {$kind eq "wd_in"}
  "address, every SRAM" {$kind eq "addr_in"}
  "write and chip enable, every SRAM" {$kind in {we_in ce_in}}
  "least hold slack, tenth of every SRAM" {$slack <= $cutoff}
}

# Extracted hold slack of the tenth of the SRAM inputs with the least
proc tenth_cutoff {extracted corner} {
  set slacks {}
  dict for {pin timing} $extracted {
    lappend slacks [expr {min([lindex [dict get $timing $corner rise] 0], [lindex [dict get $timing $corner fall] 0])}]
  }
  set sorted [lsort -real $slacks]
  return [lindex $sorted [expr {[llength $sorted] / 10 - 1}]]
}

set writer [open $out.tmp w]
puts $writer "Estimate error at the SRAM inputs, estimated less extracted, in ps"
puts $writer "extracted: $database.spef"
foreach estimate_file $estimate_files {
  set mode [regsub {\.txt$} [file tail $estimate_file] {}]
  lassign [read_side $estimate_file $mode] estimate_database estimated
  if {$estimate_database ne $database} {
    error "estimate_error: $estimate_file times $estimate_database, not $database"
  }
  if {[lsort [dict keys $estimated]] ne [lsort [dict keys $extracted]]} {
    error "estimate_error: $estimate_file and $extracted_file time different SRAM inputs"
  }
  puts "estimate_error: $mode timing of [dict size $estimated] SRAM inputs"

  # Compare each input on the edge that extraction finds worst
  # The slack difference takes each side's own worst edge.
  set rows {}
  set part_rows {}
  foreach corner {fast slow} {
    set cutoff [tenth_cutoff $extracted $corner]
    foreach {label filter} $groups {
      set wires {}
      set stages {}
      set slacks {}
      set worst_extracted {}
      set worst_estimated {}
      set longest_estimated {}
      set longest_extracted {}
      set launches {}
      set paths {}
      set captures {}
      dict for {pin timing} $extracted {
        lassign [dict get $timing info] store bank kind
        set rise [dict get $timing $corner rise]
        set fall [dict get $timing $corner fall]
        set edge [expr {[lindex $rise 0] <= [lindex $fall 0] ? "rise" : "fall"}]
        lassign [dict get $timing $corner $edge] slack wire stage start arrival required
        if {![expr $filter]} {
          continue
        }
        lassign [dict get $estimated $pin $corner $edge] - estimated_wire estimated_stage \
            estimated_start estimated_arrival estimated_required
        lappend launches [expr {$estimated_start - $start}]
        lappend paths [expr {($estimated_arrival - $estimated_start) - ($arrival - $start)}]
        lappend captures [expr {$estimated_required - $required}]
        set estimated_slack [expr {min([lindex [dict get $estimated $pin $corner rise] 0], \
            [lindex [dict get $estimated $pin $corner fall] 0])}]
        lappend wires [expr {$estimated_wire - $wire}]
        lappend stages [expr {$estimated_stage - $stage}]
        lappend slacks [expr {$estimated_slack - $slack}]
        lappend worst_extracted $slack
        lappend worst_estimated $estimated_slack
        lappend longest_estimated $estimated_wire
        lappend longest_extracted $wire
      }
      if {[llength $wires] == 0} {
        error "estimate_error: no SRAM input in group $label"
      }
      set over 0
      set far_over 0
      foreach difference $slacks {
        if {$difference > $extra_uncertainty} {
          incr over
        }
        if {$difference > $margin_and_extra} {
          incr far_over
        }
      }
      lappend rows [format "%-6s %-38s %5d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5d %5d %6.1f %6.1f %6.1f %6.1f" \
          $corner $label [llength $wires] \
          [median $wires] [tcl::mathfunc::max {*}$wires] \
          [median $stages] [tcl::mathfunc::max {*}$stages] \
          [median $slacks] [tcl::mathfunc::max {*}$slacks] [tcl::mathfunc::min {*}$slacks] $over $far_over \
          [tcl::mathfunc::min {*}$worst_estimated] [tcl::mathfunc::min {*}$worst_extracted] \
          [tcl::mathfunc::max {*}$longest_estimated] [tcl::mathfunc::max {*}$longest_extracted]]
      lappend part_rows [format "%-6s %-38s %5d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" \
          $corner $label [llength $wires] \
          [median $launches] [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
          [median $paths] [tcl::mathfunc::min {*}$paths] [tcl::mathfunc::max {*}$paths] \
          [median $captures] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
    }
  }

  # Write the table of this estimate
  puts $writer ""
  puts $writer "estimate: $mode"
  puts $writer [format "%-6s %-38s %5s %13s %13s %32s %13s %13s" "" "" "" \
      "wire delay" "stage delay" "hold slack" "worst hold" "longest wire"]
  puts $writer [format "%-6s %-38s %5s %6s %6s %6s %6s %6s %6s %6s %5s %5s %6s %6s %6s %6s" \
      corner group pins median max median max median max min ">$extra_uncertainty" ">$margin_and_extra" est ext est ext]
  foreach row $rows {
    puts $writer $row
  }

  # Write the parts of the hold slack difference
  # Each part is taken on the edge that extraction finds worst. The slack
  # difference is the launch and data path parts less the capture part.
  puts $writer ""
  puts $writer "estimate: $mode, parts of the hold slack difference"
  puts $writer [format "%-6s %-38s %5s %20s %20s %20s" "" "" "" \
      "launch clock" "data path" "capture clock"]
  puts $writer [format "%-6s %-38s %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s" \
      corner group pins median min max median min max median min max]
  foreach row $part_rows {
    puts $writer $row
  }
}
close $writer
file rename -force $out.tmp $out
puts [string trimright [read [set reader [open $out]]]]
close $reader
puts "estimate_error: wrote $out"
