proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $::report_dir/$stage.txt w]

  # SETUP BY CLOCK
  puts $handle [format "%-16s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach group [lmap clock [all_clocks] {get_name $clock}] {
    # Path ends last only until the next search, so each figure is read at once
    set worst [find_timing_paths -path_group $group -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} continue
    set worst_slack [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group $group -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $handle [format "%-16s %10.1f %12.1f %10d" $group $worst_slack $total [llength $failing]]
  }
  puts $handle [format "%-16s %10.1f %12.1f" all [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-16s %10.1f" "hold, all" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # AREA AND CELLS
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set vt [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* $name]} {
      set kind taps
    } else {
      set kind cells
      if {[string match SDF* $name]} {
        dict incr counts flops
      }
      if {[regexp {^(BUF|INV)} $name]} {
        dict incr counts buffers
      }
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr vt $flavour
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  puts $handle [format "core area %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2" $core_area \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]]
  puts $handle [format "utilization %.3f" [expr {$used / $core_area}]]
  puts $handle [format "cells %d (scan flops %d, buffers and inverters %d), taps %d, macros %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
  puts $handle [format "LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $vt L] [dict get $vt R] [dict get $vt SL] \
    [expr {100.0 * [dict get $vt SL] / max(1, [dict get $counts cells])}]]
  close $handle

  set handle [open $::report_dir/$stage.txt]
  puts [read $handle]
  close $handle
}
