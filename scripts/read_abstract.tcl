source flow/settings/common.tcl
set failures 0

proc result {passed message} {
  if {$passed} {
    puts "LOADED $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "read_abstract: $::failures failed"
    exit 1
  }
  puts "read_abstract: the abstract and every Liberty view loaded"
  exit
}

# ABSTRACT
set lef $::env(ABSTRACT_LEF)
if {[catch {read_lef $tech_lef; read_lef $lef} message]} {
  result 0 "$lef: [lindex [split $message \n] 0]"
  finish
}
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  result 0 "$lef has no block $design_top"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set layers [dict create]
foreach box [$master getObstructions] {
  dict lappend layers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [expr {[llength $lef_pins] > 0 && [dict size $layers] > 0}] "$lef, block $design_top of\
  [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, [llength $lef_pins] pins,\
  obstructions on [join [dict keys $layers]]"

# KEPT TRACKS
# Track k of the platform's grid, from the die origin, is kept when k mod kept_track_period is kept_track_index.
# Its channel, a minimum wire with minimum spacing each side, must be free of obstruction, and the obstructions
# with the channels must cover the layer.
proc covered {boxes} {
  set edges [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      if {[lindex $box 1] >= $top || [lindex $box 3] <= $bottom} continue
      list [lindex $box 0] [lindex $box 2]
    }]]
    set reach -1
    set length 0
    foreach span $spans {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        incr length [expr {$high - $low}]
        set reach $high
      }
    }
    set area [expr {$area + wide($length) * ($top - $bottom)}]
  }
  return $area
}

set handle [open $platform_dir/openRoad/make_tracks.tcl]
set track_lines [split [read $handle] \n]
close $handle
foreach layer_name $kept_track_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set line [lsearch -inline -regexp $track_lines "^make_tracks\\s+$layer_name\\s"]
  set axis [expr {$horizontal ? "y" : "x"}]
  if {![regexp -- "-${axis}_offset\\s+(\\S+)\\s+-${axis}_pitch\\s+(\\S+)" $line -> offset pitch]} {
    result 0 "no platform track grid for $layer_name"
    continue
  }
  set offset [expr {round($offset * $dbu)}]
  set pitch [expr {round($pitch * $dbu)}]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing [$layer getWidth]]}]
  set extent [expr {$horizontal ? $height : $width}]
  set boxes [expr {[dict exists $layers $layer_name] ? [dict get $layers $layer_name] : {}}]
  set channels {}
  set blocked {}
  for {set track $kept_track_index} {$offset + $track * $pitch < $extent} {incr track $kept_track_period} {
    set centre [expr {$offset + $track * $pitch}]
    set channel [expr {$horizontal ? [list 0 [expr {$centre - $half}] $width [expr {$centre + $half}]] :
                                     [list [expr {$centre - $half}] 0 [expr {$centre + $half}] $height]}]
    lappend channels $channel
    lassign $channel x_low y_low x_high y_high
    foreach box $boxes {
      lassign $box box_x_low box_y_low box_x_high box_y_high
      if {$box_x_low < $x_high && $box_x_high > $x_low && $box_y_low < $y_high && $box_y_high > $y_low} {
        lappend blocked "track $track at [expr {$centre / double($dbu)}] um"
        break
      }
    }
  }
  set clipped [lmap box [concat $boxes $channels] {
    lassign $box x_low y_low x_high y_high
    list [expr {max($x_low, 0)}] [expr {max($y_low, 0)}] [expr {min($x_high, $width)}] [expr {min($y_high, $height)}]
  }]
  set open [expr {wide($width) * $height - [covered $clipped]}]
  result [expr {[llength $channels] > 0 && ![llength $blocked]}] "$layer_name: [llength $channels] kept tracks,\
    [llength $blocked] under an obstruction[expr {[llength $blocked] ? ", first [lindex $blocked 0]" : ""}]"
  result [expr {$open == 0}] "$layer_name: obstructions and kept-track channels cover the block\
    ([expr {$open / double($dbu) / $dbu}] um2 open)"
}

# LIBERTY VIEWS
# Every view has the abstract's pins, supplies included
foreach view $::env(LIBERTY_VIEWS) {
  if {[catch {read_liberty $view} message]} {
    result 0 "$view: [lindex [split $message \n] 0]"
    continue
  }
  set handle [open $view]
  set opening [read $handle 200]
  close $handle
  if {![regexp {library\s*\(\s*"?(\w+)} $opening -> library] || ![llength [get_lib_cells -quiet $library/$design_top]]} {
    result 0 "$view has no cell $design_top"
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins $library/$design_top/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set lib_pins [lsort $lib_pins]
  result [expr {$lib_pins eq $lef_pins}] "$view, [llength $lib_pins] pins[expr {$lib_pins eq $lef_pins ? ", as in the abstract" : ", unlike the abstract's [llength $lef_pins]"}]"
}
finish
