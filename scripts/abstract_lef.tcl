source flow/settings/common.tcl
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The tool's abstract gives the pins and a whole-die obstruction on each layer that holds a shape.
# scripts/abstract_lef.py then cuts the openings listed here into the metal obstructions.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_RAW)

set handle [open $::env(ABSTRACT_OPENINGS) w]
set die [$block getDieArea]
puts $handle "units [$block getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $handle "layer [$layer getName] [$layer getWidth] [$layer getSpacing [$layer getWidth]] [$layer getDirection]"
  }
}

# PIN ACCESS
# Each pin shape, grown by its layer's minimum spacing, which no shape of another net can be closer than
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grow [$layer getSpacing [$layer getWidth]]
      puts $handle [format "opening %s %d %d %d %d pin %s" [$layer getName] [expr {[$box xMin] - $grow}] \
        [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] [$bterm getName]]
    }
  }
}

# KEPT TRACKS
# The floorplan leaves the kept tracks out of the block's grid, whose patterns then have the period's step and
# give the phase, as in scripts/check_rules.tcl. A kept track's opening is as wide as a minimum wire on it with
# minimum spacing each side, which the rules check holds every shape of the block outside.
foreach layer_name $kept_track_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  if {$patterns != $kept_track_period - 1} {
    error "$layer_name track grid has $patterns patterns, expected [expr {$kept_track_period - 1}]"
  }
  set offsets {}
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin - step
    lappend offsets $origin
  }
  set pitch [expr {$step / $kept_track_period}]
  set track_offset [expr {[lindex [lsort -integer $offsets] 0] - ($kept_track_index == 0 ? 1 : 0) * $pitch}]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing [$layer getWidth]]}]
  set extent [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  for {set track $kept_track_index} {$track_offset + $track * $pitch < $extent} {incr track $kept_track_period} {
    set centre [expr {$track_offset + $track * $pitch}]
    if {$horizontal} {
      set box [list [$die xMin] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]]
    } else {
      set box [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]]
    }
    puts $handle "opening $layer_name [join $box] track $track"
  }
}
close $handle
