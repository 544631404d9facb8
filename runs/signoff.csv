name,figure,value
waiuku_icp,bench_mac_columns,4
waiuku_icp,bench_points_per_us,143.51
waiuku_icp,cell_area_um2,11233.6
waiuku_icp,core_area_um2,47703.4
waiuku_icp,die_area_um2,48708.9
waiuku_icp,excepted_endpoints,7600
waiuku_icp,exceptions,16
waiuku_icp,hold_slack_ns,0.004024
waiuku_icp,logic_power_mw,21.2726
waiuku_icp,max_delays_ns,13.5
waiuku_icp,period_ns,1
waiuku_icp,point_rate_vs_peak,1.00457
waiuku_icp,power_mw,62.4615
waiuku_icp,setup_slack_ns,0.013628
waiuku_icp,synth_cells,63766
waiuku_icp,timed_endpoints,50118
waiuku_icp,wire_length_um,560880
