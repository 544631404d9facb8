source flow/settings/common.tcl
source flow/settings/scan.tcl
set_thread_count $::env(THREADS)

# ONE CORNER A SESSION
# With several corners loaded, the timing model of the fast corner gets the slow delays, which would hide hold
# misses at the chip level
set corner $::env(CORNER)
set view $::env(VIEW)
set handoff $::env(HANDOFF)
suppress_message STA 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
source flow/parasitics.tcl
read_spef $handoff/${design_top}_$corner.spef

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the Liberty views are timed from
# a copy of the constraints without set_driving_cell. The SDC views are written from the committed ones.
set ::clock_tree_built 1
if {$view eq "liberty"} {
  set sdc_modes [list func [list $::env(VIEW_SDC)]]
}
source flow/timing.tcl

# SDC VIEW
if {$view eq "sdc"} {
  write_sdc -no_timestamp $handoff/${design_top}_$mode.sdc
  exit
}

# LIBERTY VIEW
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $handoff/${design_top}_$corner.lib

# CLOCK INSERTION
# From the clock port, with the ideal edge that the Liberty view assumes there, at each register's rising clock
# pin, midway between the early and the late arrival
set handle [open $handoff/reports/clock_insertion_$corner.txt w]
puts $handle [format "%-6s %-8s %6s %8s %8s %8s  %-s" corner clock sinks min_ps mean_ps max_ps "earliest and latest sink"]
foreach clock {clk_core clk_fab clk_noc} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "$clock reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 0]}]
  }
  puts $handle [format "%-6s %-8s %6d %8.1f %8.1f %8.1f  %s, %s" $corner $clock [llength $arrivals] [lindex $arrivals 0 0] \
    [expr {$total / [llength $arrivals]}] [lindex $arrivals end 0] [lindex $arrivals 0 1] [lindex $arrivals end 1]]
}
close $handle
