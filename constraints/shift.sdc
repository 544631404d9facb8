# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]

# Until the tree is built, setup uncertainty carries the 80 ps skew allowance as well
set tree_allowance 80
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set tree_allowance 0
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup [expr {75 + $tree_allowance}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds the test controls high, which also hands the reset ports straight to the registers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# PORTS BY CLOCK
# Every port has the tester's 4 ns on either side of its domain's clock
set domain_inputs [dict create \
  clk_core [get_ports {pt_valid pt_data* fill_valid fill_data* res_ready rst_core_n}] \
  clk_fab [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}] \
  clk_noc [get_ports {noc_flit_in* noc_credit_in*}]]
set domain_outputs [dict create \
  clk_core [get_ports {pt_ready fill_ready res_valid res_data*}] \
  clk_fab [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}] \
  clk_noc [get_ports {noc_flit_out* noc_credit_out*}]]
foreach clock {clk_core clk_fab clk_noc} {
  set reference [at_mean_arrival $clock]
  set inputs [concat [dict get $domain_inputs $clock] [get_ports [dict get $scan_inputs $clock]]]
  set outputs [concat [dict get $domain_outputs $clock] [get_ports [dict get $scan_outputs $clock]]]
  set_input_delay 0 -min {*}$reference $inputs
  set_input_delay 4000 -max {*}$reference $inputs
  set_output_delay 0 -min {*}$reference $outputs
  set_output_delay 4000 -max {*}$reference $outputs
}

# RESETS
# Each reset port is asynchronous in this mode too and feeds the two-flop synchronizer of its domain, so it
# has no hold relation and is bounded by one period of its clock, as in functional mode. The test bypass
# also hands it to the registers, and the tester holds both resets deasserted while it shifts.
set shift_period [get_property [get_clocks clk_core] period]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
