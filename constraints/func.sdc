# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_noc -period 1000 [get_ports clk_noc]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]

# Until the tree is built, setup uncertainty carries the 80 ps skew allowance as well
set tree_allowance 80
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set tree_allowance 0
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup [expr {30 + $tree_allowance}] [get_clocks {clk_core clk_noc}]
set_clock_uncertainty -setup [expr {75 + $tree_allowance}] [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Test controls are static in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]
set noc [at_mean_arrival clk_noc]

# POINTS
set_input_delay 0 -min {*}$core [get_ports {pt_valid pt_data*}]
set_input_delay 400 -max {*}$core [get_ports {pt_valid pt_data*}]
set_output_delay 0 -min {*}$core [get_ports pt_ready]
set_output_delay 400 -max {*}$core [get_ports pt_ready]

# BRICK FILL
set_input_delay 0 -min {*}$core [get_ports {fill_valid fill_data*}]
set_input_delay 500 -max {*}$core [get_ports {fill_valid fill_data*}]
set_output_delay 0 -min {*}$core [get_ports fill_ready]
set_output_delay 500 -max {*}$core [get_ports fill_ready]

# RESULTS
set_input_delay 0 -min {*}$core [get_ports res_ready]
set_input_delay 450 -max {*}$core [get_ports res_ready]
set_output_delay 0 -min {*}$core [get_ports {res_valid res_data*}]
set_output_delay 450 -max {*}$core [get_ports {res_valid res_data*}]

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay 0 -min {*}$fab $ahb_inputs
set_input_delay 1100 -max {*}$fab $ahb_inputs
set_output_delay 0 -min {*}$fab $ahb_outputs
set_output_delay 1100 -max {*}$fab $ahb_outputs

# NOC
set_input_delay 0 -min {*}$noc [get_ports {noc_flit_in* noc_credit_in*}]
set_input_delay 500 -max {*}$noc [get_ports {noc_flit_in* noc_credit_in*}]
set_output_delay 0 -min {*}$noc [get_ports {noc_flit_out* noc_credit_out*}]
set_output_delay 500 -max {*}$noc [get_ports {noc_flit_out* noc_credit_out*}]

# RESETS
# Each reset port is asynchronous and feeds a two-flop synchronizer in its own domain,
# so its paths are bounded by one period of that domain and have no hold relation
set_input_delay 0 {*}$core [get_ports rst_core_n]
set_input_delay 0 {*}$fab [get_ports rst_fab_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]

# SCAN
# Scan data moves only while scan_en is high. Functional mode gives the scan ports their chain's clock
# but cuts their paths, and shift mode times them.
foreach clock {clk_core clk_fab clk_noc} reference [list $core $fab $noc] {
  set_input_delay 0 {*}$reference [get_ports [dict get $scan_inputs $clock]]
  set_output_delay 0 {*}$reference [get_ports [dict get $scan_outputs $clock]]
}
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
