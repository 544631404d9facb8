source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
set_thread_count $::env(THREADS)
source flow/libraries.tcl
read_db $build_dir/pdn.odb
set_dont_use $dont_use_cells
source flow/parasitics.tcl
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PADDING
# One site on each side of every scan flop and of every cell with five or more signal pins. It is set by master,
# so cells that repair sizes or adds later are covered at each legalization too.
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

# GLOBAL PLACEMENT
# Timing-driven at the slow corner, with the pre-tree uncertainty from the SDC
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $padding_sites -pad_right $padding_sites
estimate_parasitics -placement
write_db $build_dir/place_global.odb

# SPARE CELLS
source flow/spares.tcl

# CLOCK LEAVES
source flow/clock_leaves.tcl

# SCAN CHAINS
source flow/scan.tcl

# TEST INPUT TREES
estimate_parasitics -placement
source flow/fanout_tree.tcl
foreach port $test_tree_ports {
  buffer_fanout_tree $port $test_tree_buffer $test_tree_fanout $test_tree_upper_buffer $test_tree_upper_fanout \
    $test_tree_max_hop $test_tree_root_buffer
}

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
tie_spares
estimate_parasitics -placement
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
write_db $build_dir/place_repair.odb

# LEGALIZATION AND SETUP REPAIR
# Setup is repaired at the slow corner with the pre-tree uncertainty, so the placed timing that decides
# whether to route already includes sizing and Vt swaps.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_passes 40
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$iterm getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are unconnected, first [lrange $floating 0 4]"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# CONSTRAINED ENDPOINTS
# An endpoint that this mode leaves untimed must be timed in another mode. Each other mode is read
# in a session of its own on the legalized database.
write_db $build_dir/place_legal.odb
estimate_parasitics -placement
set untimed [unconstrained_endpoints]
foreach other [lrange [dict keys $sdc_modes] 1 end] {
  if {![llength $untimed]} break
  set ::env(MODE) $other
  set ::env(DATABASE) $build_dir/place_legal.odb
  exec openroad -no_init -no_splash -exit flow/endpoints.tcl >@ stdout 2>@ stderr
  set handle [open $report_dir/untimed_$other.txt]
  set other_untimed [split [read $handle] \n]
  close $handle
  set still_untimed {}
  foreach endpoint $untimed {
    if {$endpoint in $other_untimed} {
      lappend still_untimed $endpoint
    }
  }
  set untimed $still_untimed
}
unset -nocomplain ::env(MODE)
if {[llength $untimed]} {
  error "[llength $untimed] endpoints are timed in no mode, first [lrange $untimed 0 4]"
}

# REPORTS
source flow/report.tcl
report_stage place

write_db $build_dir/place.odb
