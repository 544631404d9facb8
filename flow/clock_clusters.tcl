# CLUSTERS
# Points are {object x y} in database units. A set is halved at its median along its longer side until
# each part holds at most size points within diameter.
proc cluster_split {points size diameter} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && max($width, $height) <= $diameter} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_split [lrange $sorted 0 $half-1] $size $diameter] \
    [cluster_split [lrange $sorted $half end] $size $diameter]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_points {iterms} {
  return [lmap iterm $iterms {list $iterm {*}[inst_centre [$iterm getInst]]}]
}

# A cluster's driver stands at its centre, or on its nearest sink where the centre falls on a macro
proc cluster_location {points} {
  set count [llength $points]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($count))}]
  foreach box $::macro_boxes {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      set best inf
      foreach point $points {
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest [lrange $point 1 2]
        }
      }
      return $nearest
    }
  }
  return [list $x $y]
}

proc place_driver {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc is_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}]
}

proc sink_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[is_input $iterm] ? $iterm : [continue]}}]
}
