source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set_thread_count $::env(THREADS)

# CORNERS
# Slow for setup and fast for hold. The SRAMs have one view, read into both corners, so the second read
# warns that the library exists (STA-1140), and some FF cells carry arcs that their SS twins lack (STA-1111).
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

read_db $build_dir/place.odb
set_dont_use $dont_use_cells
source flow/parasitics.tcl
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# CLOCK TREES
# clk_core gets the tree of its floorplan. clk_fab and clk_noc get the tree builder's, on their port nets
# only, so that their clock gates stay at the leaf level as the placement stage cloned them.
# Clock wires are estimated on M5 (19 ohm/um) in place of the platform's 51 ohm/um average.
set_wire_rc -clock -layer $clock_estimate_layer
source flow/clock_tree.tcl
estimate_parasitics -placement
clock_tree_synthesis -clk_nets {clk_fab clk_noc} -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -apply_ndr none

# ROOT BUFFERS
# The SDC drives each clock port with a BUFx2, which took 67 ps and a 134 ps slew to reach a root buffer
# placed at the centre of its tree. The root buffers are moved to the clock pin, so a BUFx12 drives that wire.
set core_box [$block getCoreArea]
foreach clock {clk_core clk_fab clk_noc} {
  set pin_box [[$block findBTerm $clock] getBBox]
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {max([$core_box xMin], [$pin_box xCenter] - [[$inst getMaster] getWidth] / 2)}] [$core_box yMin]
  }
}

# DELAY BUFFERS
source flow/clock_balance.tcl
set balance_clock clk_core
if {$balance_scope eq "all"} {
  puts "[remove_delay_buffers] delay buffers of the tree builder removed"
}

# TREE NETS
# A trunk net runs from the root to the inputs of the leaf drivers, the clock gates and the leaf buffers. A
# leaf net reaches a register or an SRAM.
proc tree_walk {net} {
  global trunk_nets
  if {$net eq "NULL"} return
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      tree_walk [[$inst findITerm Y] getNet]
    } elseif {[regexp {^ICG} $master]} {
      tree_walk [[$inst findITerm GCLK] getNet]
    } else {
      set is_leaf 1
    }
  }
  if {!$is_leaf} {
    lappend trunk_nets $net
  }
}
global_connect

# PROPAGATED CLOCKS
# The SDC is read again once the tree stands, so the port budgets count from the mean register arrival
set ::clock_tree_built 1
source flow/timing.tcl

# CLOCK SLEW BEFORE BALANCE
estimate_parasitics -placement
for {set round 1} {$round <= 6} {incr round} {
  lassign [upsize_clock_drivers $clock_slew_limit] over resized
  puts "clock slew round $round: $over drivers with a sink over $clock_slew_limit ps, $resized resized"
  if {!$resized} break
  estimate_parasitics -placement
}

# LATENCY BALANCE
set sinks [balance_sinks]
lassign [latency_summary "before balance" $sinks] earliest latest
set port_points [port_points $sinks $port_interfaces]
puts "[dict size $port_points] balance points hold port registers"
set target $latest
set balance_tail_target $latest
if {$balance_scope eq "ports"} {
  set target [tcl::mathfunc::max {*}[concat {*}[dict values [dict filter [point_latencies $sinks] script {point latencies} {
    dict exists $port_points $point}]]]]
}
puts [format "balance target %.1f ps, tail below %.1f ps lifted" $target [expr {$latest - $balance_tail_window}]]
set balance_index 0
set step_estimate [dict create gate 18.0 leaf 25.0]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set added [balance_round $sinks $target $balance_window $step_estimate]
  estimate_parasitics -placement
  set sinks [balance_sinks]
  latency_summary "balance round $round, $added buffers" $sinks
  if {!$added} break
}

lassign [upsize_clock_drivers $clock_slew_limit] over resized
puts "clock slew after balance: $over drivers with a sink over $clock_slew_limit ps, $resized resized"
estimate_parasitics -placement
latency_summary "after slew repair" [balance_sinks]

# The port budgets follow the mean register arrival, which the balance has moved
source flow/timing.tcl
latency_summary "SDC read again" [balance_sinks]

# TREE NETS AFTER BALANCE
set trunk_nets {}
foreach clock {clk_core clk_fab clk_noc} {
  tree_walk [[$block findBTerm $clock] getNet]
}

# TRUNK LAYERS
# The clock layer range binds the non-leaf clock nets only, so global routing keeps the trunks on M6 and M7
# while the leaves stay on the signal layers.
foreach net $trunk_nets {
  $net setSigType CLOCK
}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set handle [open $report_dir/clock_trunks.txt w]
foreach net $trunk_nets {
  puts $handle [$net getName]
}
close $handle
puts "[llength $trunk_nets] trunk nets on [join $trunk_layers -]"

# LEGALIZATION AND REPAIR
detailed_placement
estimate_parasitics -placement
latency_summary "legalized" [balance_sinks]
repair_timing -setup -setup_margin $setup_margin -max_passes 20
latency_summary "setup repaired" [balance_sinks]
# Hold is repaired with the clock wires estimated as routed (hold_clock_estimate_layer), and the rest of the
# stage goes on with the tree's estimate
set_wire_rc -clock -layer $hold_clock_estimate_layer
estimate_parasitics -placement
source flow/hold_report.tcl
set hold_handle [open $report_dir/cts_hold_classes.txt w]
report_hold_classes $hold_handle "func at FF before hold repair, endpoints within $hold_margin ps" [hold_endpoints fast $hold_margin]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
latency_summary "hold repaired" [balance_sinks]
report_hold_classes $hold_handle "func at FF after hold repair" [hold_endpoints fast 0]
close $hold_handle
set_wire_rc -clock -layer $clock_estimate_layer
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
# Shift-mode hold is repaired next, in a session of that mode, which writes cts.odb
write_db $build_dir/cts_func.odb

# REPORTS
source flow/report.tcl
report_stage cts

proc slack_by_clock {scene side} {
  set rows {}
  foreach clock {clk_core clk_fab clk_noc} {
    set worst [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} continue
    set worst_slack [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    lappend rows [format "%-10s %-6s %-5s %10.1f %12.1f %8d" $clock $scene $side $worst_slack $total [llength $failing]]
  }
  return $rows
}

# The latency of each clock pin, midway between early and late, in ps at each corner
proc pin_latency {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [dict map {corner time} [dict get $found $clock] {sta::time_sta_ui $time}]
}

set handle [open $report_dir/cts_clocks.txt w]
puts $handle [format "%-10s %-6s %-5s %10s %12s %8s" clock corner check wns_ps tns_ps failing]
foreach row [concat [slack_by_clock slow max] [slack_by_clock fast min]] {
  puts $handle $row
}

# Core skew and insertion delay at SS over every clk_core register and SRAM clock pin
set register_pins [dict create]
# Clock gates are no sinks of the tree, and a port that drives an enable must not count its gate
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  dict set register_pins [get_full_name [$pin instance]] $pin
}
# The register list already holds the SRAM clock pins
set core_latencies {}
foreach pin [dict values $register_pins] {
  set latency [pin_latency $pin clk_core]
  if {[dict exists $latency slow]} {
    lappend core_latencies [dict get $latency slow]
  }
}
set earliest [tcl::mathfunc::min {*}$core_latencies]
set latest [tcl::mathfunc::max {*}$core_latencies]
puts $handle ""
puts $handle [format "clk_core at SS over %d sinks: insertion %.1f to %.1f ps, skew %.1f ps" \
  [llength $core_latencies] $earliest $latest [expr {$latest - $earliest}]]
puts $handle ""
source flow/clock_levels.tcl
clock_level_table $handle

# Port registers against their interface mean
puts $handle ""
puts $handle [format "%-8s %9s %-6s %10s %10s" interface registers corner mean_ps spread_ps]
foreach {interface sides} $port_interfaces {
  set registers {}
  if {[llength [dict get $sides in]]} {
    lappend registers {*}[get_fanout -from [get_ports [dict get $sides in]] -endpoints_only -only_cells -flat]
  }
  if {[llength [dict get $sides out]]} {
    lappend registers {*}[get_fanin -to [get_ports [dict get $sides out]] -startpoints_only -only_cells -flat]
  }
  set by_corner [dict create]
  set count 0
  foreach register [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
    if {![dict exists $register_pins $register]} continue
    set pin [dict get $register_pins $register]
    dict for {clock_name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      dict for {corner time} $corners {
        dict lappend by_corner $corner [sta::time_sta_ui $time]
      }
    }
    incr count
  }
  dict for {corner times} $by_corner {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
    set verdict [expr {$spread <= $port_spread_limit ? "" : "  over $port_spread_limit"}]
    puts $handle [format "%-8s %9d %-6s %10.1f %10.1f%s" $interface $count $corner $mean $spread $verdict]
  }
}
close $handle
set handle [open $report_dir/cts_clocks.txt]
puts [read $handle]
close $handle
