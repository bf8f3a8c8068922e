# Scan flop swap

# Scan twins, in the flop's own Vt
# DFFHQx4 and DFFLQx4 drive Q, but every scan flop of the kit drives only
# QN, so those two get an inverter behind the scan flop.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4  SDFLx4
}
set scan_inverter INVx2_ASAP7_75t_L

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the netlist has no scan_en net"
}

# Collect the flops before changing the netlist
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z0-9]*x\d+)_ASAP7_75t_(L|SL|R)$} $master -> kind vt]} {
    continue
  }
  if {[dict exists $scan_twins $kind]} {
    lappend flops $inst
  } else {
    lappend others $master
  }
}
if {[llength $others] > 0} {
  error "scan swap: no scan twin for [lsort -unique $others]"
}
puts "scan swap: [llength $flops] flops"

# Replace each flop by its twin under the same name
# Until the chains are stitched, each scan input takes the flop's own
# output, so no input floats and no tie cell is added.
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  regexp {^(DFF[A-Z0-9]*x\d+)_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> kind vt
  set twin [$db findMaster "[dict get $scan_twins $kind]_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin [dict get $scan_twins $kind] in Vt $vt"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SE] connect $scan_enable

  # Drive a Q net through an inverter
  if {$output_pin eq "Q" && $output ne "NULL"} {
    set inverse [odb::dbNet_create $block "${name}_qn"]
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "${name}_qinv"]
    [$scan_flop findITerm QN] connect $inverse
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect $output
    set output $inverse
    incr inverted
  } elseif {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  if {$output ne "NULL"} {
    [$scan_flop findITerm SI] connect $output
  } else {
    [$scan_flop findITerm SI] connect $data
  }
}
puts "scan swap: [llength $flops] flops swapped, $inverted with an output inverter"
