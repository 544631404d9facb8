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
# The routed wires are extracted with the platform's rules and read into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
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
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "no repair needed"
  write_db $build_dir/route_eco.odb
  exit
}

# PLACEMENT BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The new and changed cells are legalized, and every net that touches them loses its wires, so incremental
# routing connects them afresh while the rest of the routing stands.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
detailed_placement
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
detailed_route -output_drc $report_dir/route_eco_drc.rpt -verbose 1
write_db $build_dir/route_eco.odb
