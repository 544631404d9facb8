source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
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

read_db $build_dir/route.odb
set_dont_use $dont_use_cells
source flow/parasitics.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]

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
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites

# ROUTING LAYERS
# As in the route stage, so the incremental global route sees the same capacities and clock layers
set tech [ord::get_db_tech]
set clock_range [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
set_routing_layers -signal [join $signal_layers -] -clock $clock_range
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTION
# The routed wires are extracted with the platform's rules in a session of their own, and read into both corners
set ::env(DATABASE) $build_dir/route.odb
set ::env(SPEF) $build_dir/route.spef
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
proc slack_line {label} {
  return [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts [slack_line "routed"]

# NOTHING TO REPAIR
# A clean routed database passes through unchanged, so no incremental routing disturbs it
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set root_ports {}
foreach port $test_tree_ports {
  set loads 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads >= $eco_root_minimum_loads} {
    lappend root_ports $port
  }
}
if {$setup_slack >= 0 && $hold_slack >= 0 && ![llength $root_ports]} {
  puts "no repair needed"
  write_db $build_dir/route_eco.odb
  exit
}
if {!$eco_repair} {
  puts [format "repair needed (setup %.1f ps, hold %.1f ps, root buffers for %s) but switched off: the routed database passes unchanged" \
    $setup_slack $hold_slack [join $root_ports ", "]]
  write_db $build_dir/route_eco.odb
  exit
}

# PLACEMENT BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Every routed cell is locked while the new and resized cells are legalized, so only those move, and every
# new cell keeps a free site on each side, so it cannot crowd a neighbour's pins. Each net that touches a
# changed cell, or a cell beside one, loses its wires, and incremental routing connects them afresh while the
# rest stands.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
# TEST INPUT ROOTS
# The fanout trees of the place stage leave the port to drive the top level across the die, which gave
# 1.28 ns of slew at SS on run r07's scan_en. A strong buffer beside the port drives that level now.
set db [ord::get_db]
foreach port $root_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $eco_root_buffer] ${port}_root]
  set root_net [odb::dbNet_create $block ${port}_root]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin_box xCenter], [$core xMin] + 2000), [$core xMax] - 2000)}] \
    [expr {min(max([$pin_box yCenter], [$core yMin] + 2000), [$core yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  puts "$port: root buffer for [llength $loads] loads"
}
global_connect

set_placement_padding -global -left $padding_sites -right $padding_sites
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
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
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# The router recomputes pin access beside every new or moved cell, and a neighbour's pin can then lose the
# access point of its old wire (DRT-1231). Nets of the cells within two rows and two microns are rerouted too.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend changed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $changed {
    lassign $area x_low y_low x_high y_high
    if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
    break
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt -allow_congestion
check_placement -verbose

# DETAILED ROUTING
# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231). The pins that
# it names in the stage's log lose their nets' wires too, and routing starts again, at most three times.
set log_file $build_dir/logs/eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $report_dir/route_eco_drc.rpt -verbose 1} message]} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![file exists $log_file]} {
    error $message
  }
  set handle [open $log_file]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  global_route -start_incremental
  foreach {- pin} $pins {
    set pin [string map {\\ {}} $pin]
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "no instance $inst_name for the pin without access"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "attempt $attempt: nets of $inst_name rerouted for $pin_name"
  }
  global_route -end_incremental -allow_congestion
}
write_db $build_dir/route_eco.odb
