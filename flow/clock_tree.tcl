# CLK_CORE TREE
# The root stands beside the port and drives a trunk to the centre of the die. From there one branch runs
# to each cell band, and a binary tree along the long axis of each band ends in tap_columns tap points. The
# buffers of a tap point drive branch buffers over compact groups of leaf drivers: the clock gates, the SRAM
# gates among them, and the ungated leaf buffers. Every sink sees the same stages and nearly the same trunk
# wire.

source flow/clock_clusters.tcl

proc tree_buffer {name level master location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clktree_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_driver $inst $location
  lappend ::tree_levels($level) $name
  return $inst
}

proc drive {driver loads} {
  set net [[$driver findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc input_of {inst} {
  return [$inst findITerm A]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
array unset tree_levels

# MACRO ROW AND BANDS
# The bands lie between the core edges and the edges of the banks, the tallest macros
set macro_boxes {}
set tallest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set tallest [expr {max($tallest, [$box yMax] - [$box yMin])}]
  }
}
set row_low inf
set row_high -inf
foreach box $macro_boxes {
  lassign $box - y_low - y_high
  if {$y_high - $y_low == $tallest} {
    set row_low [expr {min($row_low, $y_low)}]
    set row_high [expr {max($row_high, $y_high)}]
  }
}
set band_south [expr {([$core yMin] + $row_low) / 2}]
set band_north [expr {($row_high + [$core yMax]) / 2}]
set centre_y [expr {($band_south + $band_north) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

# The centre buffer stands in the channel of the macro row, at least channel_min_width wide, nearest the
# middle of the die
set channels {}
set edges [lsort -integer -index 0 $macro_boxes]
for {set index 1} {$index < [llength $edges]} {incr index} {
  set left [lindex $edges $index-1 2]
  set right [lindex $edges $index 0]
  if {$right - $left >= $channel_min_width * $dbu} {
    lappend channels [expr {($left + $right) / 2}]
  }
}
set centre_x $middle_x
set best inf
foreach channel $channels {
  if {abs($channel - $middle_x) < $best} {
    set best [expr {abs($channel - $middle_x)}]
    set centre_x $channel
  }
}

# LEAF DRIVERS
set port [$block findBTerm clk_core]
set root_net [$port getNet]
set leaf_inputs {}
foreach iterm [$root_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[regexp {^ICG|^BUF} [$master getName]]} {
    lappend leaf_inputs $iterm
  } else {
    error "[$inst getName] ([$master getName]) hangs on the clk_core port net without a leaf driver"
  }
}
puts "clk_core: [llength $leaf_inputs] leaf drivers"

# TAPS
# Leaf drivers go to the nearest tap. The band tree halves the core width level by level, so the taps stand
# at equal steps along the middle of each band.
proc band_taps {x half_width level depth} {
  if {$level == $depth} {
    return [list [expr {round($x)}]]
  }
  set step [expr {$half_width / 2.0}]
  return [concat [band_taps [expr {$x - $step}] $step [expr {$level + 1}] $depth] \
    [band_taps [expr {$x + $step}] $step [expr {$level + 1}] $depth]]
}
set width [expr {[$core xMax] - [$core xMin]}]
set band_x [expr {[$core xMin] + $width / 2.0}]
set depth [expr {round(log($tap_columns) / log(2))}]
set taps {}
foreach band_y [list $band_south $band_north] {
  foreach x [band_taps $band_x [expr {$width / 2.0}] 0 $depth] {
    lappend taps [list $x $band_y]
  }
}
set tap_loads [dict create]
foreach point [pin_points $leaf_inputs] {
  lassign $point iterm x y
  set best inf
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $tap
    }
  }
  dict lappend tap_loads $nearest $point
}

# UPPER LEVELS
set level_names {root centre band}
for {set level 1} {$level < $depth} {incr level} {
  lappend level_names split$level
}
lappend level_names tap branch
foreach name $level_names {
  set tree_levels($name) {}
}

set root [tree_buffer clktree_core_root root $trunk_buffer [list [[$port getBBox] xCenter] [expr {[$core yMin] + $dbu}]]]
[input_of $root] connect $root_net
set centre [tree_buffer clktree_core_centre centre $trunk_buffer [list $centre_x $centre_y]]
drive $root [list [input_of $centre]]

# A band subtree below its parent driver, which returns the number of leaf drivers that it reaches
set node_index 0
proc build_band {parent x half_width y level} {
  global depth level_names tap_loads tap_buffer trunk_buffer branch_buffer branch_fanout branch_diameter tap_fanout
  global tree_levels dbu
  if {$level == $depth} {
    set key [list [expr {round($x)}] $y]
    if {![dict exists $tap_loads $key]} {
      return 0
    }
    set loads [dict get $tap_loads $key]
    set groups [cluster_split $loads $branch_fanout [expr {$branch_diameter * $dbu}]]
    set branches {}
    foreach group $groups {
      set branch [tree_buffer clktree_core_branch_[incr ::node_index] branch $branch_buffer [cluster_location $group]]
      drive $branch [lmap load $group {lindex $load 0}]
      lappend branches [list [input_of $branch] {*}[inst_centre $branch]]
    }
    foreach tap_group [cluster_split $branches $tap_fanout inf] {
      set tap [tree_buffer clktree_core_tap_[incr ::node_index] tap $tap_buffer $key]
      drive $parent [list [input_of $tap]]
      drive $tap [lmap branch $tap_group {lindex $branch 0}]
    }
    return [llength $loads]
  }
  set level_name [lindex $level_names [expr {$level + 2}]]
  set name clktree_core_${level_name}_[incr ::node_index]
  set node [tree_buffer $name $level_name $trunk_buffer [list [expr {round($x)}] $y]]
  set step [expr {$half_width / 2.0}]
  set reached [build_band $node [expr {$x - $step}] $step $y [expr {$level + 1}]]
  incr reached [build_band $node [expr {$x + $step}] $step $y [expr {$level + 1}]]
  if {$reached} {
    drive $parent [list [input_of $node]]
  } else {
    odb::dbNet_destroy [[$node findITerm Y] getNet]
    odb::dbInst_destroy $node
    set tree_levels($level_name) [lsearch -all -inline -not -exact $tree_levels($level_name) $name]
  }
  return $reached
}

set reached 0
foreach band_y [list $band_south $band_north] {
  incr reached [build_band $centre $band_x [expr {$width / 2.0}] $band_y 0]
}
if {$reached != [llength $leaf_inputs] || [llength [$root_net getITerms]] != 1} {
  error "clk_core tree reaches $reached of [llength $leaf_inputs] leaf drivers"
}
foreach name $level_names {
  puts [format "clk_core level %-7s %4d buffers" $name [llength $tree_levels($name)]]
}
