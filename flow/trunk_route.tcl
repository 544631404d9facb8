source flow/settings/common.tcl
source flow/settings/route.tcl
set_thread_count $::env(THREADS)

# GATE
set handle [open $report_dir/groute_gate.txt]
lassign [read $handle] - overflow - setup_slack - limit
close $handle
if {$overflow > 0 || $setup_slack < $limit} {
  error [format "global route not ready for detailed routing: overflow %d, setup %.1f ps at SS (limit %.1f)" \
    $overflow $setup_slack $limit]
}

read_db $build_dir/groute.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc grow {box reach} {
  lassign $box x_low y_low x_high y_high
  return [list [expr {$x_low - $reach}] [expr {$y_low - $reach}] [expr {$x_high + $reach}] [expr {$y_high + $reach}]]
}

# Every routed wire and via of a net, as {layer x_low y_low x_high y_high is_via}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  return $shapes
}

# Rectangles of a region outside every hole, built band by band and merged upward
proc outside_holes {region holes} {
  lassign $region region_x_low region_y_low region_x_high region_y_high
  set inside {}
  foreach hole $holes {
    lassign $hole x_low y_low x_high y_high
    if {$x_high <= $region_x_low || $x_low >= $region_x_high || $y_high <= $region_y_low || $y_low >= $region_y_high} continue
    lappend inside [list [expr {max($region_x_low, $x_low)}] [expr {max($region_y_low, $y_low)}] \
      [expr {min($region_x_high, $x_high)}] [expr {min($region_y_high, $y_high)}]]
  }
  set edges [list $region_y_low $region_y_high]
  foreach hole $inside {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set open [dict create]
  set rects {}
  foreach band_low [lrange $edges 0 end-1] band_high [lrange $edges 1 end] {
    set spans {}
    foreach hole $inside {
      lassign $hole x_low y_low x_high y_high
      if {$y_low <= $band_low && $y_high >= $band_high} {
        lappend spans [list $x_low $x_high]
      }
    }
    set free {}
    set x $region_x_low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x_low x_high
      if {$x_low > $x} {
        lappend free [list $x $x_low]
      }
      set x [expr {max($x, $x_high)}]
    }
    if {$x < $region_x_high} {
      lappend free [list $x $region_x_high]
    }
    set next [dict create]
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $band_low}]
    }
    dict for {span y_low} $open {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $y_low [lindex $span 1] $band_low]
      }
    }
    set open $next
  }
  dict for {span y_low} $open {
    lappend rects [list [lindex $span 0] $y_low [lindex $span 1] $region_y_high]
  }
  return $rects
}

# Guides of every net outside keep are destroyed and returned, so that only the kept nets get routed
proc set_aside_guides {keep} {
  set kept_guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $keep [$net getName]]} continue
    foreach guide [$net getGuides] {
      lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
  }
  return $kept_guides
}

proc restore_guides {kept_guides} {
  foreach kept $kept_guides {
    lassign $kept net layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

# TRUNK NETS
set handle [open $report_dir/clock_trunks.txt]
set trunk_names [split [string trim [read $handle]] \n]
close $handle
set trunks [dict create]
foreach name $trunk_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk net $name is not in groute.odb"
  }
  dict set trunks $name $net
}

# LAYERS
# Trunk wire belongs on the clock layers. The signal layers below them are blocked; M1 carries pins only.
set clock_low [$block getMinLayerForClock]
if {$clock_low <= 0} {
  error "groute.odb carries no clock layer range"
}
set trunk_bottom [[$tech findRoutingLayer $clock_low] getName]
set low_layers {}
for {set level 1} {$level < $clock_low} {incr level} {
  lappend low_layers [[$tech findRoutingLayer $level] getName]
}
set blocked_layers [lrange $low_layers [lsearch $low_layers [lindex $signal_layers 0]] end]

# Pieces of trunk wire below the clock layers outside the pin windows of their own net, as
# {net layer x_low y_low x_high y_high}
set window_reach [expr {round($trunk_window_reach * $dbu)}]
proc low_pieces {nets} {
  global low_layers window_reach
  set pieces {}
  dict for {name net} $nets {
    set windows [lmap pin [pin_boxes $net] {grow $pin $window_reach}]
    foreach shape [wire_shapes $net] {
      lassign $shape layer_name x_low y_low x_high y_high is_via
      if {$is_via || $layer_name ni $low_layers} continue
      if {[llength [outside_holes [list $x_low $y_low $x_high $y_high] $windows]]} {
        lappend pieces [list $name $layer_name $x_low $y_low $x_high $y_high]
      }
    }
  }
  return $pieces
}

# TRUNK PASS
# The detailed router routes only nets with guides, so the trunks go first on their own. Below the clock
# layers they may only climb to their pins, through a window around each pin.
set other_guides [set_aside_guides $trunks]
puts "[llength $other_guides] guides of other nets set aside"
set windows {}
dict for {name net} $trunks {
  foreach pin [pin_boxes $net] {
    lassign [grow $pin $window_reach] x_low y_low x_high y_high
    lappend windows [list [expr {max([$die xMin], $x_low)}] [expr {max([$die yMin], $y_low)}] \
      [expr {min([$die xMax], $x_high)}] [expr {min([$die yMax], $y_high)}]]
  }
}
set rects [outside_holes $die_box $windows]
set blockages {}
foreach layer_name $blocked_layers {
  set layer [$tech findLayer $layer_name]
  foreach rect $rects {
    lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
  }
}
puts "[llength $windows] pin windows, [llength $blockages] blockages on [join $blocked_layers -]"
set start [clock seconds]
detailed_route -output_drc $report_dir/trunk_drc.rpt -verbose 1
puts "trunk pass: [drc_count $report_dir/trunk_drc.rpt] markers, [expr {[clock seconds] - $start}] s"
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Trunks named by a marker of a detailed routing report
proc marked_trunks {file} {
  global trunks
  set marked [dict create]
  if {![file exists $file]} {
    return $marked
  }
  set handle [open $file]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]] {
    set name [string range $name 4 end]
    if {[dict exists $trunks $name]} {
      dict set marked $name [dict get $trunks $name]
    }
  }
  close $handle
  return $marked
}

# CLEARANCE AROUND THE TRUNKS THAT STAY
# A repair round's blockages keep clear of the wires of the trunks that stay by trunk_repair_clearance, a
# figure for each blocked layer (settings, with its reasons)
set clearance [dict create]
foreach layer_name $blocked_layers {
  if {![dict exists $trunk_repair_clearance $layer_name]} {
    error "trunk_repair_clearance has no figure for $layer_name"
  }
  dict set clearance $layer_name [expr {round([dict get $trunk_repair_clearance $layer_name] * $dbu)}]
}
puts "clearance around trunks that stay: [join [lmap {name room} $clearance {format "%s %s um" $name [microns $room]}] {, }]"

# REPAIR ROUNDS
# A trunk of the first pass may run through the pin window of another trunk. Those trunks, and the trunks
# that a marker names, are routed again, each with windows at its own pins only. The trunks that stay lose
# their guides too, so that no marker rips them up here. The full detailed route leaves every trunk as it is,
# so the rounds go on until no trunk has wire outside its windows and no marker is left, or trunk_repair_rounds
# have run.
set markers [drc_count $report_dir/trunk_drc.rpt]
set marked [marked_trunks $report_dir/trunk_drc.rpt]
for {set round 1} {$round <= $trunk_repair_rounds} {incr round} {
  set repair $marked
  foreach piece [low_pieces $trunks] {
    set name [lindex $piece 0]
    dict set repair $name [dict get $trunks $name]
  }
  puts "round $round: $markers markers; trunks with wire below $trunk_bottom outside their own pin windows or named by a marker: [dict size $repair][expr {[dict size $repair] ? " ([join [dict keys $repair] {, }])" : ""}]"
  if {![dict size $repair] && !$markers} break
  if {![dict size $repair]} {
    error "$markers markers of the trunk stage name no trunk"
  }
  set trunk_guides [set_aside_guides $repair]

  # Blockages cover each repaired trunk's guides and trunk_repair_margin beyond. Holes are left at its own
  # pins and, by the clearance above, at the wires of the trunks that stay. A blockage counts as
  # wide metal and wants wide spacing, so each gets the layer's own width for its rules.
  set margin [expr {round($trunk_repair_margin * $dbu)}]
  set regions {}
  set holes [dict create]
  dict for {name net} $repair {
    set x_low [$die xMax]
    set y_low [$die yMax]
    set x_high [$die xMin]
    set y_high [$die yMin]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
    lappend regions [list [expr {max([$die xMin], $x_low - $margin)}] [expr {max([$die yMin], $y_low - $margin)}] \
      [expr {min([$die xMax], $x_high + $margin)}] [expr {min([$die yMax], $y_high + $margin)}]]
    foreach pin [pin_boxes $net] {
      foreach layer_name $blocked_layers {
        dict lappend holes $layer_name [grow $pin $window_reach]
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {name net} $trunks {
    if {[dict exists $repair $name]} continue
    foreach shape [wire_shapes $net] {
      lassign $shape layer_name x_low y_low x_high y_high
      if {$layer_name in $blocked_layers} {
        dict lappend holes $layer_name [grow [list $x_low $y_low $x_high $y_high] [dict get $clearance $layer_name]]
      }
    }
  }

  # Regions of two repaired trunks may overlap; a blockage drawn twice does no harm
  set blockages {}
  foreach layer_name $blocked_layers {
    set layer [$tech findLayer $layer_name]
    set layer_holes [expr {[dict exists $holes $layer_name] ? [dict get $holes $layer_name] : {}}]
    foreach region $regions {
      foreach rect [outside_holes $region $layer_holes] {
        set blockage [odb::dbObstruction_create $block $layer {*}$rect]
        $blockage setEffectiveWidth [$layer getWidth]
        lappend blockages $blockage
      }
    }
  }
  puts "[dict size $repair] trunks, [llength $blockages] blockages on [join $blocked_layers -]"

  # A second detailed_route in one session keeps the design it read first and misses the new blockages, so
  # pin_access reads the database afresh before it
  set start [clock seconds]
  set report $report_dir/trunk_repair_${round}_drc.rpt
  file delete $report
  pin_access
  detailed_route -output_drc $report -droute_end_iter $trunk_repair_iterations -verbose 1
  set markers [drc_count $report]
  set marked [marked_trunks $report]
  puts "repair round $round: $markers markers, [expr {[clock seconds] - $start}] s"
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  restore_guides $trunk_guides
}

# PIECES LEFT
# The full detailed route leaves the trunks as they are, so what remains here reaches the rules check
set pieces [low_pieces $trunks]
set length 0
foreach piece $pieces {
  lassign $piece name layer_name x_low y_low x_high y_high
  set piece_length [expr {max($x_high - $x_low, $y_high - $y_low)}]
  incr length $piece_length
  puts "trunk wire below $trunk_bottom: $name $layer_name [microns $piece_length] um at ([microns $x_low] [microns $y_low]) ([microns $x_high] [microns $y_high])"
}
puts "trunk wire below $trunk_bottom outside its own pin windows: [llength $pieces] pieces, [microns $length] um in\
  [llength [lsort -unique [lmap piece $pieces {lindex $piece 0}]]] of [dict size $trunks] trunks"

set handle [open $report_dir/trunk_stage.txt w]
puts $handle [format "pieces %d length_um %s markers %d" [llength $pieces] [microns $length] $markers]
close $handle
puts "trunk stage: [llength $pieces] pieces, [microns $length] um, $markers markers"

restore_guides $other_guides
write_db $build_dir/trunk.odb
