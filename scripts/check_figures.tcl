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
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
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
# Every clock at SS and FF over its register and SRAM clock pins, on wires extracted from the layout. The
# limits bind clk_core at SS, the rest is reported beside it.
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
# The register list already holds the SRAM clock pins
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  lappend sinks $pin
}
# Skew and insertion are judged on each sink's late arrival of the rising edge. The sign-off helper's
# at_vertex gives the midpoint of early and late, which is about 5% early at SS.
set arrivals [dict create]
foreach pin $sinks {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$edge ne "rise"} continue
    dict lappend arrivals $clock $corner [list [sta::time_sta_ui $time] [get_full_name $pin]]
  }
}
foreach clock {clk_core clk_fab clk_noc} {
  foreach corner {slow fast} {
    set found {}
    if {[dict exists $arrivals $clock]} {
      set found [lsort -real -index 0 [lmap {name item} [dict get $arrivals $clock] {
        expr {$name eq $corner ? $item : [continue]}}]]
    }
    if {$clock eq "clk_core" && [llength $found] < $core_sinks_minimum} {
      result 0 "only [llength $found] clk_core sinks have a latency at $corner (expected at least $core_sinks_minimum)"
      continue
    }
    if {![llength $found]} {
      result 0 "$clock has no sink with a latency at $corner"
      continue
    }
    lassign [lindex $found 0] earliest earliest_pin
    lassign [lindex $found end] latest latest_pin
    set label [format "%s at %s: late arrival skew %.1f ps over %d sinks, insertion %.1f to %.1f ps, from %s to %s" $clock \
      [dict get {slow SS fast FF} $corner] [expr {$latest - $earliest}] [llength $found] $earliest $latest \
      $earliest_pin $latest_pin]
    if {$clock eq "clk_core" && $corner eq "slow"} {
      result [expr {$latest - $earliest <= $skew_limit && $latest <= $insertion_limit}] \
        "$label (at most $skew_limit and $insertion_limit)"
    } else {
      puts "INFO $label"
    }
  }
}

# PORT REGISTERS
# The first or last register of each interface's ports, within port_spread_limit of their mean at SS. These are
# taken midway between early and late arrival, the basis of the sign-off's port budgets.
set register_pins [dict create]
foreach pin $sinks {
  dict set register_pins [get_full_name [$pin instance]] $pin
}
foreach {interface sides} $port_interfaces {
  set registers {}
  if {[llength [dict get $sides in]]} {
    lappend registers {*}[get_fanout -from [get_ports [dict get $sides in]] -endpoints_only -only_cells -flat]
  }
  if {[llength [dict get $sides out]]} {
    lappend registers {*}[get_fanin -to [get_ports [dict get $sides out]] -startpoints_only -only_cells -flat]
  }
  set times {}
  foreach register [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
    if {![dict exists $register_pins $register]} continue
    set found [::clock_arrival::at_vertex [lindex [[dict get $register_pins $register] vertices] 0] rise 1]
    dict for {clock corners} $found {
      if {[dict exists $corners slow]} {
        lappend times [sta::time_sta_ui [dict get $corners slow]]
      }
    }
  }
  if {![llength $times]} {
    result 0 "interface $interface has no port register with a latency"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
  result [expr {$spread <= $port_spread_limit}] [format "%s port registers within %.1f ps of their mean %.1f ps at SS over %d (at most %.0f)" \
    $interface $spread $mean [llength $times] $port_spread_limit]
}

if {$failures} {
  puts "check_figures: $failures failed"
  exit 1
}
puts "check_figures: all passed"
