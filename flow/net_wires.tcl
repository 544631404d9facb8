# Guides and wires of signal nets, for the ECO route
#
# Run r18 (release 1.1 candidate) stopped in the hand-off: the incremental global route of the ECO gave no guides
# to five new nets of the shift repair, the outputs of hold buffers after scan_in ports, and the detailed router,
# which routes a net only inside its guides, left them without wire. The hand-off views then found their drivers
# without parasitics. These procedures find such nets, give them guides, and stop the stage where a net that joins
# two or more pins is still without wire after the route.

# Pins of a signal net: its instance pins and its ports
proc net_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Nets among NETS that join two or more pins and have no guides
proc nets_without_guides {nets} {
  set found {}
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[net_pin_count $net] < 2} continue
    if {![llength [$net getGuides]]} {
      lappend found $net
    }
  }
  return $found
}

# The gcell edge at or below (or above) X among the sorted grid lines EDGES
proc gcell_floor {edges x} {
  set result [lindex $edges 0]
  foreach edge $edges {
    if {$edge > $x} break
    set result $edge
  }
  return $result
}
proc gcell_ceiling {edges x} {
  foreach edge $edges {
    if {$edge >= $x} {
      return $edge
    }
  }
  return [lindex $edges end]
}

# Guides for NET: the box of its pins, out to whole gcells and one gcell more on each side, on every routing layer
# from M1 to TOP_LEVEL. Adjacent layers overlap over the whole box, so the router may change layer anywhere in it.
proc guide_net {net top_level} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no gcell grid in the database, so net [$net getName] gets no guides"
  }
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set die [$block getDieArea]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x0 [[lindex $boxes 0] xMin]
  set y0 [[lindex $boxes 0] yMin]
  set x1 [[lindex $boxes 0] xMax]
  set y1 [[lindex $boxes 0] yMax]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  # One gcell more on each side, within the die
  set lx [lsearch -exact $xs [gcell_floor $xs $x0]]
  set ly [lsearch -exact $ys [gcell_floor $ys $y0]]
  set hx [lsearch -exact $xs [gcell_ceiling $xs $x1]]
  set hy [lsearch -exact $ys [gcell_ceiling $ys $y1]]
  set gx0 [expr {$lx > 0 ? [lindex $xs [expr {$lx - 1}]] : [$die xMin]}]
  set gy0 [expr {$ly > 0 ? [lindex $ys [expr {$ly - 1}]] : [$die yMin]}]
  set gx1 [expr {$hx < [llength $xs] - 1 ? [lindex $xs [expr {$hx + 1}]] : [$die xMax]}]
  set gy1 [expr {$hy < [llength $ys] - 1 ? [lindex $ys [expr {$hy + 1}]] : [$die yMax]}]
  for {set level 1} {$level <= $top_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set via_layer [expr {$level < $top_level ? [$tech findRoutingLayer [expr {$level + 1}]] : $layer}]
    set rect [odb::Rect]
    $rect init $gx0 $gy0 $gx1 $gy1
    odb::dbGuide_create $net $layer $via_layer $rect 0
  }
  return [format "%s (%d pins, %.2f x %.2f um)" [$net getName] [net_pin_count $net] \
    [expr {double($gx1 - $gx0) / [$block getDbUnitsPerMicron]}] [expr {double($gy1 - $gy0) / [$block getDbUnitsPerMicron]}]]
}

# Signal nets among NETS that join two or more pins and have no wire. Special nets and supply nets are left out.
proc nets_without_wire {nets} {
  set found {}
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[net_pin_count $net] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Stops the session where any such net is found
proc require_net_wires {what nets} {
  set missing [nets_without_wire $nets]
  if {[llength $missing]} {
    error "$what: [llength $missing] nets that join two or more pins have no wire: [join [lrange $missing 0 9] {, }]"
  }
  puts "$what: of [llength $nets] nets checked, each that joins two or more pins has a wire"
}
