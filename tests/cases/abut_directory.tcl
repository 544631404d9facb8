source flow/settings/common.tcl
source flow/settings/floorplan.tcl
read_db $build_dir/place.odb

# Lower the upper directory SRAM onto the lower one, as it stood until run r07
lassign $macro_stacked upper lower
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *$upper* [$inst getName]]} {
    set upper_inst $inst
  } elseif {[string match *$lower* [$inst getName]]} {
    set lower_inst $inst
  }
}
lassign [$upper_inst getLocation] x y
$upper_inst setPlacementStatus PLACED
$upper_inst setLocation $x [[$lower_inst getBBox] yMax]
$upper_inst setPlacementStatus FIRM
puts "[$upper_inst getName] lowered onto [$lower_inst getName]"

file mkdir $build_dir/tests
write_db $build_dir/tests/abutted.odb
