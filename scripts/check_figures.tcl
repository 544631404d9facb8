source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/checks.tcl
source flow/settings/cts.tcl
source flow/settings/scan.tcl
set_thread_count $::env(THREADS)
set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
foreach file [list $database $build_dir/floorplan.odb] {
  if {![file exists $file]} {
    puts "FAIL $file does not exist"
    exit 1
  }
}
set failures 0
proc result {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# STARTING UTILIZATION
# Read from a session of its own on the floorplan, where every cell is still a synthesized one
set handle [open "|openroad -no_init -no_splash -exit scripts/utilization.tcl 2>@1"]
set output [read $handle]
if {[catch {close $handle} message]} {
  puts $output
  result 0 "utilization of the floorplan could not be read: $message"
} elseif {![regexp {utilization ([0-9.]+) core ([0-9.]+) x ([0-9.]+)} $output -> starting core_width core_height]} {
  puts $output
  result 0 "utilization of the floorplan was not reported"
} else {
  result [expr {abs($starting - $core_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.3f (target %.2f within %.3f), core %s x %s um" $starting $core_utilization \
      $utilization_tolerance $core_width $core_height]
}

# CORNERS
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners slow
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FINAL UTILIZATION AND VT SHARE
# Fillers and taps are left out of the cell count; the utilization counts taps and macros, as placement did
set core [$block getCoreArea]
set used 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "INFO final utilization %.3f with %d cells" $utilization $cells]
set slvt_share [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]
result [expr {$cells > 0 && $slvt_share <= $slvt_share_limit}] [format "SLVT %d of %d cells (%.1f%%, at most %.0f%%)" \
  [dict get $flavours SL] $cells $slvt_share $slvt_share_limit]

# CLOCK SKEW AND INSERTION
# clk_core at SS over every register and SRAM clock pin, on wires extracted from the layout
source flow/parasitics.tcl
set ::clock_tree_built 1
source flow/timing.tcl
# Parasitics take effect only through a SPEF, as in the stock flow's final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join [file dirname $database] [file rootname [file tail $database]].figures.spef]
write_spef $spef
read_spef $spef
find_timing_paths -path_delay max -group_path_count 1
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [sta::find_pin [$inst getName]/$macro_clock_pin]
  }
}
set latencies {}
set earliest_pin ""
set latest_pin ""
foreach pin $sinks {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk_core slow]} continue
  set latency [sta::time_sta_ui [dict get $found clk_core slow]]
  if {![llength $latencies] || $latency < [tcl::mathfunc::min {*}$latencies]} {
    set earliest_pin [get_full_name $pin]
  }
  if {![llength $latencies] || $latency > [tcl::mathfunc::max {*}$latencies]} {
    set latest_pin [get_full_name $pin]
  }
  lappend latencies $latency
}
if {[llength $latencies] < $core_sinks_minimum} {
  result 0 "only [llength $latencies] clk_core sinks have a latency (expected at least $core_sinks_minimum)"
} else {
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  result [expr {$latest - $earliest <= $skew_limit}] [format "clk_core skew %.1f ps over %d sinks (at most %.0f), from %s to %s" \
    [expr {$latest - $earliest}] [llength $latencies] $skew_limit $earliest_pin $latest_pin]
  result [expr {$latest <= $insertion_limit}] [format "clk_core insertion %.1f to %.1f ps (at most %.0f)" \
    $earliest $latest $insertion_limit]
}

if {$failures} {
  puts "check_figures: $failures failed"
  exit 1
}
puts "check_figures: all passed"
