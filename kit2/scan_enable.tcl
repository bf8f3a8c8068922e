# Scan enable distribution

# Sign-off holds scan_en at 0 in functional mode and at 1 in shift mode, so
# no path starts at it there, and its tree needs only to meet slew and load
# limits. The tree is planned here from the placed flops: the enable pins
# are cut into clusters by recursive halving along the longer side, each
# cluster gets a leaf buffer at its centre, and the leaf buffers are
# grouped the same way under trunk buffers. Repair then leaves the tree
# alone.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Give the centre of a pin or an instance in database units
proc item_centre {item} {
  set box [$item getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a list of {x y item} along its longer side until each part holds
# at most limit items
proc clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap entry $items {lindex $entry 0}]
  set ys [lmap entry $items {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]

  # Split where both halves hold whole clusters, as near the middle as that allows
  set parts [expr {int(ceil([llength $items] / double($limit)))}]
  set first [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
  return [concat [clusters [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [clusters [lrange $sorted $first end] $limit]]
}

# Drive one cluster from a new buffer at its centre
proc drive_cluster {cluster master name} {
  set block [ord::get_db_block]
  set xs [lmap entry $cluster {lindex $entry 0}]
  set ys [lmap entry $cluster {lindex $entry 1}]
  set x [expr {round(([tcl::mathop::+ 0 {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ 0 {*}$ys]) / double([llength $ys]))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach entry $cluster {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A] $net]
}

# Find the enable pins
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
  error "scan enable: the design has no scan_en net"
}
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [concat [item_centre $iterm] [list $iterm]]
  }
}
if {[llength $sinks] == 0} {
  error "scan enable: scan_en drives no pin"
}
puts "scan enable: [llength $sinks] enable pins"

# Build the tree level by level, from the leaves up
set level 0
set loads $sinks
set tree_nets {}
set tree_insts {}
foreach {limit master} $scan_enable_levels {
  set parts [clusters $loads $limit]
  set next {}
  set index 0
  foreach cluster $parts {
    set driven [drive_cluster $cluster $master "scan_enable_${level}_$index"]
    lappend next [lrange $driven 0 2]
    lappend tree_nets [lindex $driven 3]
    lappend tree_insts "scan_enable_${level}_$index"
    incr index
  }
  set sizes [lmap cluster $parts {llength $cluster}]
  puts [format "scan enable: level %d, %d %s buffers for %d loads, %d to %d loads each" \
    $level [llength $parts] $master [llength $loads] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
  set loads $next
  incr level
}

# Hang the top of the tree on the port's net
foreach entry $loads {
  [lindex $entry 2] connect $enable_net
}
puts "scan enable: scan_en drives [llength $loads] trunk buffers"

# Keep repair off the tree
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach name $tree_insts {
  [$block findInst $name] setDoNotTouch 1
}
