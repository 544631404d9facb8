source flow/settings/common.tcl
source flow/settings/finish.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/route_eco.odb
set block [ord::get_db_block]

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# DATABASE AND VIEWS
# The database and DEF are written before any extraction, which would drop the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [lmap master $fill_masters {string cat $master}] $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells [lmap master $fill_masters {string cat $master}] $build_dir/final_pg.v
