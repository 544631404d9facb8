source flow/settings/common.tcl
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own
# that writes only the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
