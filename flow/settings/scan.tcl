set scan_package [lindex $::env(RTL_FILES) 0]
set scan_flop_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_enable_port scan_en
set scan_chain_max 360
set synchronizer_pattern *u_sync*
