source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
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
set_dont_use $dont_use_cells
source flow/parasitics.tcl
# Clock wires as the tree stage's hold repair estimates them (hold_clock_estimate_layer). With the platform's
# value clk_noc read 130 to 180 ps later at FF than in the tree stage, and this session added 1,481 hold
# buffers (run r15).
set_wire_rc -clock -layer $hold_clock_estimate_layer

# SCAN SHIFT HOLD
# Functional mode leaves the scan inputs and every SI pin untimed, so shift is repaired in this session of its
# own. OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so each gate's SE is taken
# as 0 here. That is set before the SDC is read, so the mean register arrival that the port budgets count
# from includes the registers behind the gates.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
}
set ::clock_tree_built 1
source flow/timing.tcl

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
estimate_parasitics -placement
puts [format "shift hold before repair: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
source flow/hold_report.tcl
set hold_handle [open $build_dir/reports/shift_hold_classes.txt w]
report_hold_classes $hold_handle "shift at FF before hold repair, endpoints within $hold_margin ps" [hold_endpoints fast $hold_margin]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $shift_hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift hold after repair: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_hold_classes $hold_handle "shift at FF after hold repair" [hold_endpoints fast 0]
close $hold_handle
write_db $::env(DATABASE_OUT)
