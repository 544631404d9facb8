source flow/settings/common.tcl
source flow/settings/floorplan.tcl
read_db $build_dir/place.odb

# Mirror the third bank, so its pins turn away from the channel it shares with its partner
set pattern [lindex $macro_row 2 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *$pattern* [$inst getName]]} {
    set orientation [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned to $orientation"
  }
}

file mkdir $build_dir/tests
write_db $build_dir/tests/flipped.odb
