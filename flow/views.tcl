source flow/settings/common.tcl
source flow/settings/scan.tcl
set_thread_count $::env(THREADS)

# ONE CORNER A SESSION
# With several corners loaded, a timing model of the fast corner gets the slow clock-to-output, which would
# hide hold misses at the chip level. Each corner's Liberty is therefore written in a session of its own.
set corner $::env(CORNER)
suppress_message STA 1111
suppress_message STA 1212
set libraries [dict create slow $slow_libs fast $fast_libs]
foreach lib [concat [dict get $libraries $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
source flow/timing.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set views $build_dir/views
file mkdir $views
write_spef $views/$design_top.spef
read_spef $views/$design_top.spef

# VIEWS
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  write_sdc -no_timestamp $views/$design_top.sdc
}
