source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/net_wires.tcl
set_thread_count $::env(THREADS)

# CORNERS
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

read_db $::env(DATABASE)
source flow/parasitics.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CHANGES OF THE REPAIR SESSIONS
set changed_cells [dict create]
set changed_nets [dict create]
foreach mode [dict keys $sdc_modes] {
  foreach {kind found} [list cells changed_cells nets changed_nets] {
    set handle [open $build_dir/reports/eco_${mode}_$kind.txt]
    foreach name [split [read $handle] \n] {
      if {$name ne ""} {
        dict set $found $name 1
      }
    }
    close $handle
  }
}
puts "[dict size $changed_cells] cells new or resized, [dict size $changed_nets] nets with new pins"
if {![dict size $changed_cells] && ![dict size $changed_nets]} {
  puts "nothing to route: the routed database passes unchanged"
  write_db $build_dir/route_eco.odb
  exit
}

# PADDING
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= $padding_min_signal_pins || [string match SDF* [$master getName]]} {
      lappend padded [$master getName]
    }
  }
}

# LEGALIZATION
# Every routed cell is locked, so only new and resized cells move. They keep a free site on each side of
# every neighbour, which is what keeps a padded neighbour's pins reachable.
set_placement_padding -global -left $padding_sites -right $padding_sites
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
check_placement -verbose

# ROUTING LAYERS
# As in the route stage, so the incremental global route sees the same capacities and clock layers
set clock_range [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
set_routing_layers -signal [join $signal_layers -] -clock $clock_range
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# INCREMENTAL GLOBAL ROUTE
# The repair ran in earlier sessions, so each touched net is reconnected here for the router to see it as
# changed. Its wire goes, and only those nets get new guides.
global_route -start_incremental
set touched [dict create]
foreach name [dict keys $changed_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt -allow_congestion

# NETS WITHOUT GUIDES
# In r18 the incremental global route gave five new nets of the shift repair no guides, and the detailed router
# left them without wire. Each touched net that still has none gets guides over the box of its pins here.
set hand_guided 0
foreach net [nets_without_guides [dict values $touched]] {
  puts "no guides from the incremental global route, guides over its pins: [guide_net $net $eco_guide_top_level]"
  incr hand_guided
}

# TRUNKS
# The trunks were routed alone in the trunk stage. The detailed router rips up no wire of a net without guides,
# so every trunk that the repair left alone loses its guides and stays as it is, here and in a full route.
set handle [open $report_dir/clock_trunks.txt]
set trunk_names [split [string trim [read $handle]] \n]
close $handle
set held_trunks [dict create]
foreach name $trunk_names {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "trunk net $name is not routed in [file tail $::env(DATABASE)]"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  dict set held_trunks $name 1
}
puts "[dict size $held_trunks] trunks held as routed, [expr {[llength $trunk_names] - [dict size $held_trunks]}] routed again"

# INCREMENTAL DETAILED ROUTE
# The router can stop on a pin whose access point it no longer finds among the wires that stand
# (DRT-1231). The nets of the named cell and of every cell beside it then lose their wires too, held trunks
# excepted, and routing runs again, at most three times.
proc access_reroute {pins} {
  set block [ord::get_db_block]
  set reach [expr {$::eco_access_reach * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name for the pin without access"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
          [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
      if {[[$other getMaster] isBlock]} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" &&
            ![dict exists $::held_trunks [$net getName]]} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
    }
  }
  return $count
}

proc drc_count {file} {
  if {![file exists $file]} {
    puts "detailed routing wrote no report $file, so it found no marker"
    return 0
  }
  set handle [open $file]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

set log_file $build_dir/logs/eco.log
set drc_file $report_dir/route_eco_drc.rpt
set method incremental
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_file
  if {![catch {detailed_route -output_drc $drc_file -verbose 1} message]} break
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  if {$attempt >= 3} {
    set method "stopped on DRT-1231"
    break
  }
  set text $message
  if {[file exists $log_file]} {
    set handle [open $log_file]
    append text \n [read $handle]
    close $handle
  }
  set pins [lmap {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
  if {![llength $pins]} {
    error "detailed routing stopped on DRT-1231 without naming a pin: $message"
  }
  puts "attempt $attempt stopped on [join [lsort -unique $pins] {, }]: [access_reroute [lsort -unique $pins]] nets lose their wires"
}

# MARKERS
# The nets named by a marker of the incremental route lose their wires and are routed again, twice at most.
# A held trunk keeps its wire, since it has no guides to be routed again from.
set incremental_markers [expr {$method eq "incremental" ? [drc_count $drc_file] : -1}]
for {set round 1} {$round <= 2 && $incremental_markers > 0} {incr round} {
  set handle [open $drc_file]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  set count 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" &&
        ![dict exists $held_trunks [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "marker round $round: $incremental_markers markers, $count nets lose their wires"
  file delete $drc_file
  if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
    puts "marker round $round stopped: $message"
    set method "stopped in marker round $round"
    set incremental_markers -1
    break
  }
  set incremental_markers [drc_count $drc_file]
  set method "incremental with $round marker rounds"
}

# FULL DETAILED ROUTE
# Where the incremental route stops or leaves markers among the wires that stand, every signal wire but the
# held trunks goes and the whole block is routed again from the guides, which the incremental global route has
# brought up to date.
# Its slack stays within a few ps of the incremental route's, at the cost of a full detailed route.
if {$incremental_markers != 0} {
  puts "incremental routing: $method, [expr {$incremental_markers < 0 ? "no" : $incremental_markers}] markers; the block is routed again from its guides"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL" &&
        ![dict exists $held_trunks [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $drc_file
  detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
  set method "full from the guides after the incremental route ([expr {$incremental_markers < 0 ? "$method" : "$incremental_markers markers"}])"
}
require_net_wires "ECO route" [dict values $touched]
set handle [open $report_dir/eco_route.txt w]
puts $handle [format "cells new or resized %d, nets routed again %d (%d on guides over their pins), detailed routing %s, markers %d" \
  [dict size $changed_cells] [dict size $touched] $hand_guided $method [drc_count $drc_file]]
close $handle
puts [exec cat $report_dir/eco_route.txt]
check_placement -verbose
write_db $build_dir/route_eco.odb

# TIMING
# Func mode on the wires of the new database, extracted in a session of its own
set ::env(DATABASE) $build_dir/route_eco.odb
set ::env(SPEF) $build_dir/route_eco.spef
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
# The wires are read before the SDC, as in the repair sessions
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route_eco.spef
}
set ::clock_tree_built 1
source flow/timing.tcl
set handle [open $report_dir/eco_timing.txt w]
puts $handle [format "func after the ECO: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $report_dir/eco_timing.txt]
