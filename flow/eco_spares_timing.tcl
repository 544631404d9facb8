source flow/settings/common.tcl
source flow/settings/scan.tcl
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

# MODE
set mode $::env(MODE)
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}

# EXTRACTED WIRES
# Before the SDC, as in the repair sessions
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
source flow/timing.tcl

# PATHS THROUGH THE PATCH
set pins {}
set handle [open $::env(PATCH_PINS)]
foreach name [split [string trim [read $handle]] \n] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "patch pin $name is not in the timing network"
  }
  lappend pins $pin
}
close $handle

proc worst_path {corner delay} {
  set ends [find_timing_paths -through $::pins -corner $corner -path_delay $delay -group_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    return [list none "" ""]
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set handle [open $::env(TIMING_REPORT) w]
foreach {label corner delay} {setup slow max hold fast min} {
  lassign [worst_path $corner $delay] slack from to
  puts $handle "$mode $label [expr {$corner eq "slow" ? "SS" : "FF"}] patch $slack $from $to"
}
# Hold endpoints under the margin, by their database names, for the repair with spare buffers
set ends [find_timing_paths -through $pins -corner fast -path_delay min -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)]
foreach end $ends {
  set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "hold endpoint [get_full_name [get_property $end endpoint]] is no instance pin"
  }
  puts $handle [format "%s hold_endpoint %s/%s %.1f" $mode [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [get_property $end slack]]
}
puts $handle [format "%s design setup %.1f hold %.1f" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $::env(TIMING_REPORT)]
