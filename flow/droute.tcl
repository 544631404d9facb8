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

read_db $build_dir/trunk.odb
set block [ord::get_db_block]

# Every wire and via of a net, sorted, so that two encodings of the same wiring compare equal
proc wire_geometry {net} {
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
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# TRUNKS
# The trunks come in routed from the trunk stage. The detailed router routes only nets with guides and rips up
# no wire of a net without them, so the trunks lose their guides and stay as they are.
set handle [open $report_dir/clock_trunks.txt]
set trunk_names [split [string trim [read $handle]] \n]
close $handle
set guides 0
set trunk_wires [dict create]
foreach name $trunk_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "trunk net $name is not routed in trunk.odb"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr guides
  }
  dict set trunk_wires $name [wire_geometry $net]
}
puts "[llength $trunk_names] trunks lose $guides guides"

# DETAILED ROUTING
# The guides of global routing and the layer range are read from the database, so no signal goes above M7.
set top [[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]]
if {[$top getName] ne [lindex $signal_layers end]} {
  error "trunk.odb routes up to [$top getName], not [lindex $signal_layers end]"
}
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set changed {}
dict for {name geometry} $trunk_wires {
  if {[wire_geometry [$block findNet $name]] ne $geometry} {
    lappend changed $name
  }
}
puts "trunks that detailed routing changed: [llength $changed][expr {[llength $changed] ? " ([join $changed {, }])" : ""}]"
write_db $build_dir/route.odb
