source flow/settings/common.tcl
read_db $::env(RULES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A VDD strap on M6 beside the kept track nearest the core centre. It does not overlap the track's wire, but
# its edge is 0.028 um from it, inside the 0.032 um spacing.
set layer [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $layer]
set offsets {}
for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
  lassign [$grid getGridPatternY $index] origin - step
  lappend offsets $origin
}
set pitch [expr {$step / $kept_track_period}]
set first [expr {[lindex [lsort -integer $offsets] 0] + ($kept_track_index == 0 ? -1 : 0) * $pitch}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set track [expr {($middle - $first) / $pitch}]
while {$track % $kept_track_period != $kept_track_index} {
  incr track
}
set centre [expr {$first + $track * $pitch + round(0.060 * $dbu)}]
set half_width [expr {[$layer getWidth] / 2}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $layer $x [expr {$centre - $half_width}] [expr {$x + 2 * $dbu}] [expr {$centre + $half_width}] STRIPE
puts "planted an M6 VDD strap at y [expr {double($centre) / $dbu}] beside kept track $track"
write_db $::env(RULES_BROKEN_DB)
