source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/libraries.tcl
read_db $::env(DATABASE)
source flow/parasitics.tcl
source flow/timing.tcl

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as in shift mode, and so leaves every
# register behind a clock gate untimed. For this count each gate's SE is taken as 0, which lets the clock through.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
}
estimate_parasitics -placement

set handle [open $report_dir/untimed_$mode.txt w]
puts $handle [join [unconstrained_endpoints] \n]
close $handle
