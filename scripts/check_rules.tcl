source flow/settings/common.tcl
source flow/settings/place.tcl
set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  puts "FAIL database $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# The metal of a via placed at x y
proc via_boxes {via x y} {
  set shapes {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend shapes [list [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
      [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] 1]
  }
  return $shapes
}

proc via_shapes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [via_boxes $via {*}[$shape getViaXY]]
}

# SHAPES BY NET
# Every routed wire and via of a net, as {layer x_low y_low x_high y_high is_via}
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lappend shapes {*}[via_shapes $shape]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[via_boxes $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
    }
  }
  return $shapes
}

# KEPT TRACKS
# Every fifth preferred-direction track of M6 and M7 (index kept_track_index mod kept_track_period) belongs to
# the top level. No shape of any kind may lie on one, or closer to its centre line than half the layer's width
# plus the spacing that the shape's own width needs.
set kept [dict create]
foreach layer_name $kept_track_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    result 0 "$layer_name has no track grid"
    continue
  }
  # The floorplan drops the kept tracks, so the grid's patterns have the period's step. Their offsets give the phase.
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  set offsets {}
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin - step
    lappend offsets $origin
  }
  set offsets [lsort -integer $offsets]
  set pitch [expr {$step / $kept_track_period}]
  set track_offset [expr {[lindex $offsets 0] - ($kept_track_index == 0 ? 1 : 0) * $pitch}]
  if {[llength $offsets] != $kept_track_period - 1} {
    result 0 "$layer_name track grid has [llength $offsets] patterns, expected [expr {$kept_track_period - 1}]"
    continue
  }
  dict set kept $layer_name [list $layer $horizontal $track_offset $pitch]
}

set kept_violations 0
set kept_examples {}
set kept_shapes 0
proc check_kept {layer_name box net_name} {
  global kept kept_violations kept_examples kept_shapes kept_track_period kept_track_index
  if {![dict exists $kept $layer_name]} return
  lassign [dict get $kept $layer_name] layer horizontal offset pitch
  lassign $box x_low y_low x_high y_high
  incr kept_shapes
  set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing $width]}]
  lassign [expr {$horizontal ? [list $y_low $y_high] : [list $x_low $x_high]}] low high
  for {set track [expr {int(ceil(($low - $clearance - $offset) / double($pitch)))}]} \
      {$offset + $track * $pitch < $high + $clearance} {incr track} {
    if {$offset + $track * $pitch <= $low - $clearance} continue
    if {$track % $kept_track_period == $kept_track_index} {
      incr kept_violations
      if {[llength $kept_examples] < 5} {
        lappend kept_examples "$net_name $layer_name ([microns $x_low] [microns $y_low]) ([microns $x_high] [microns $y_high]) on or near track $track"
      }
    }
  }
}

# CLOCK TRUNKS
# A trunk net carries the clock from the root to the inputs of the leaf drivers, the clock gates and the leaf
# buffers. Its wire must lie on M6 and M7. The vias and the short access wire down to each pin are left out.
proc tree_walk {net} {
  global trunk_nets
  if {$net eq "NULL" || [dict exists $trunk_nets [$net getName]]} return
  set is_leaf 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend drivers [$inst findITerm Y]
    } elseif {[regexp {^ICG} $master]} {
      lappend drivers [$inst findITerm GCLK]
    } else {
      set is_leaf 1
    }
  }
  if {!$is_leaf && [llength $drivers]} {
    dict set trunk_nets [$net getName] $net
  }
  foreach output $drivers {
    tree_walk [$output getNet]
  }
}
set trunk_nets [dict create]
foreach clock {clk_core clk_fab clk_noc} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    result 0 "clock port $clock is missing"
    continue
  }
  tree_walk [$bterm getNet]
}

# Access wire may reach this far from a pin of the net on the layers below the trunk layers, which covers the
# via landings and jogs that the router needs to climb from a cell or port pin to M6
set access_reach [expr {round(1.5 * $dbu)}]
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# ALL SHAPES
set trunk_low 0
set trunk_low_length 0
set trunk_examples {}
set trunk_length [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set is_trunk [dict exists $trunk_nets $name]
  if {$is_trunk} {
    set pins [pin_boxes $net]
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer_name x_low y_low x_high y_high is_via
    check_kept $layer_name [list $x_low $y_low $x_high $y_high] $name
    if {!$is_trunk || $is_via} continue
    set length [expr {max($x_high - $x_low, $y_high - $y_low)}]
    dict incr trunk_length $layer_name $length
    if {$layer_name in $kept_track_layers} continue
    set near_pin 0
    foreach pin $pins {
      lassign $pin pin_x_low pin_y_low pin_x_high pin_y_high
      if {$x_low >= $pin_x_low - $access_reach && $x_high <= $pin_x_high + $access_reach &&
          $y_low >= $pin_y_low - $access_reach && $y_high <= $pin_y_high + $access_reach} {
        set near_pin 1
        break
      }
    }
    if {!$near_pin} {
      incr trunk_low
      incr trunk_low_length $length
      puts "INFO trunk wire below [lindex $kept_track_layers 0]: $name $layer_name [microns $length] um at ([microns $x_low] [microns $y_low]) ([microns $x_high] [microns $y_high])"
      if {[llength $trunk_examples] < 5} {
        lappend trunk_examples "$name $layer_name ([microns $x_low] [microns $y_low]) ([microns $x_high] [microns $y_high])"
      }
    }
  }
}

# Pins, and the obstructions and pins of macros, on the kept-track layers
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_kept [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$bterm getName]
    }
  }
}
# A macro with any shape on a kept-track layer is judged by its whole outline there
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set layers {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $kept_track_layers} {
      lappend layers [$layer getName]
    }
  }
  set outline [$inst getBBox]
  foreach layer_name [lsort -unique $layers] {
    check_kept $layer_name [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] [$inst getName]
  }
}

result [expr {$kept_shapes > 0 && $kept_violations == 0}] \
  "no shape on or within spacing of a kept $kept_track_layers track ($kept_violations of $kept_shapes shapes[expr {$kept_violations ? ", first [join $kept_examples {; }]" : ""}])"
set lengths [join [lmap layer [lsort [dict keys $trunk_length]] {format "%s %s um" $layer [microns [dict get $trunk_length $layer]]}] ", "]
result [expr {[dict size $trunk_nets] > 0 && $trunk_low == 0}] \
  "clock trunk wire on [join $kept_track_layers -] only ([dict size $trunk_nets] trunk nets, $lengths; $trunk_low segments and [microns $trunk_low_length] um elsewhere[expr {$trunk_low ? ", first [join $trunk_examples {; }]" : ""}])"

# PADDING
# A padded cell keeps padding_sites free sites on each side from every other standard cell, padded or not.
# Fillers and taps are left out, since they go in after legalization.
set site [expr {round($site_width * $dbu)}]
set padding [expr {$padding_sites * $site}]
proc is_padded {master} {
  if {[string match SDF* [$master getName]]} {
    return 1
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  return [expr {$signal_pins >= $::padding_min_signal_pins}]
}
set padded_masters [dict create]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
  if {![dict exists $padded_masters $name]} {
    dict set padded_masters $name [is_padded $master]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters $name] [$inst getName]]
}
set padding_violations 0
set padding_examples {}
set padded_count 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set previous {}
  foreach cell $cells {
    lassign $cell x_low x_high padded name
    if {$padded} {
      incr padded_count
    }
    if {[llength $previous]} {
      lassign $previous previous_low previous_high previous_padded previous_name
      set needed [expr {($padded || $previous_padded) ? $padding : 0}]
      if {$x_low - $previous_high < $needed} {
        incr padding_violations
        if {[llength $padding_examples] < 5} {
          lappend padding_examples "$previous_name and $name [microns [expr {$x_low - $previous_high}]] um apart"
        }
      }
    }
    set previous $cell
  }
}
result [expr {$padded_count > 0 && $padding_violations == 0}] \
  "$padding_sites free site beside each of $padded_count padded cells ($padding_violations violations[expr {$padding_violations ? ", first [join $padding_examples {; }]" : ""}])"

if {$failures} {
  puts "check_rules: $failures failed"
  exit 1
}
puts "check_rules: all passed"
