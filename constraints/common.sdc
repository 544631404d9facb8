# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have only a typical view
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# FAB TO CORE
# The four-phase handshake holds its payload in fab registers until the synchronized request is seen,
# so every fab to core path is bounded by one core period and has no hold relation
set core_period [get_property [get_clocks clk_core] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# CORE TO FAB
# Status and acknowledge cross the same way, held in core registers, bounded by one fab period
set fab_period [get_property [get_clocks clk_fab] period]
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# SCAN PORTS BY DOMAIN
# Chains are numbered core first, then fab, then noc, as the package counts them
set package_file rtl/waiuku_pkg.sv
if {[info exists ::scan_package]} {
  set package_file $::scan_package
}
set handle [open $package_file]
set package_text [read $handle]
close $handle
set scan_inputs {clk_core {} clk_fab {} clk_noc {}}
set scan_outputs {clk_core {} clk_fab {} clk_noc {}}
set chain 0
foreach {domain clock} {CORE clk_core FAB clk_fab NOC clk_noc} {
  if {![regexp "SCAN_CHAINS_$domain\\s*=\\s*(\\d+)\\s*;" $package_text -> count]} {
    error "SCAN_CHAINS_$domain is not a plain number in $package_file"
  }
  for {set i 0} {$i < $count} {incr i} {
    dict lappend scan_inputs $clock "scan_in\[$chain\]"
    dict lappend scan_outputs $clock "scan_out\[$chain\]"
    incr chain
  }
}
