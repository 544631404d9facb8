# Test of the ECO route's guard on nets without wire (flow/net_wires.tcl), on a routed database
#
# Five routed signal nets of DATABASE lose their wires and guides in memory. require_net_wires must stop on them
# and name them, nets_without_guides must find all five, and guide_net must give each of them guides again. The
# database on disk is left as it is. The session exits 1 where any of this does not hold.
source flow/net_wires.tcl
source flow/settings/eco.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set picked {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[net_pin_count $net] >= 2 && [$net getWire] ne "NULL"} {
    lappend picked $net
  }
  if {[llength $picked] >= 5} break
}
if {[llength $picked] != 5} {
  puts "FAIL: the database has fewer than five routed signal nets"
  exit 1
}
set names [lmap net $picked {$net getName}]
foreach net $picked {
  odb::dbWire_destroy [$net getWire]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
if {![catch {require_net_wires "test" $picked} message]} {
  puts "FAIL: require_net_wires passed five nets without wire ([join $names {, }])"
  exit 1
}
foreach name $names {
  if {[string first $name $message] < 0} {
    puts "FAIL: require_net_wires stopped without naming $name: $message"
    exit 1
  }
}
puts "require_net_wires stopped as it should: $message"
set unguided [nets_without_guides $picked]
if {[llength $unguided] != 5} {
  puts "FAIL: nets_without_guides found [llength $unguided] of the five nets without guides"
  exit 1
}
foreach net $unguided {
  puts "guides: [guide_net $net $eco_guide_top_level]"
  if {[llength [$net getGuides]] != $eco_guide_top_level} {
    puts "FAIL: [$net getName] has [llength [$net getGuides]] guides, not $eco_guide_top_level"
    exit 1
  }
}
if {[llength [nets_without_guides $picked]]} {
  puts "FAIL: nets still without guides after guide_net"
  exit 1
}
puts "PASS eco wires test: five nets without wire named, guides given to each"
