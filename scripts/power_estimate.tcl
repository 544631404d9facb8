# Power at the workload on a placed or globally routed database, with placement parasitics. It takes the
# activity that a sign-off power run wrote for the same netlist, so that an idea can be judged before
# routing. The sign-off's own power run needs routed wires.
foreach name {POWER_DB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  read_liberty $library
}
read_db $::env(POWER_DB)

# CLOCKS AND PARASITICS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_noc -period 1000 [get_ports clk_noc]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# POWER BY PART
set parts [dict create]
set total 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage all
  if {[string match fakeram* $cell]} {
    set part sram
  } elseif {[string match ICG* $cell]} {
    set part gates
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    set part flops
  } elseif {[regexp {^clk(tree|leaf|buf|delay)|^delaybuf} $name]} {
    set part clock_buffers
  } elseif {[string match hold* $name]} {
    set part hold_buffers
  } elseif {[string match BUF* $cell]} {
    set part buffers
  } else {
    set part logic
  }
  dict incr parts $part.count
  dict set parts $part.mw [expr {[dict exists $parts $part.mw] ? [dict get $parts $part.mw] : 0.0}]
  dict set parts $part.mw [expr {[dict get $parts $part.mw] + $all * 1e3}]
  set total [expr {$total + $all * 1e3}]
}
foreach part {sram flops clock_buffers gates buffers hold_buffers logic} {
  if {![dict exists $parts $part.count]} continue
  puts [format "%-14s %6d %8.2f mW" $part [dict get $parts $part.count] [dict get $parts $part.mw]]
}
set macro_mw [expr {8 * 4.0 + 2 * 2.5}]
set sram [dict get $parts sram.mw]
puts [format "estimate: power_mw %.2f, macro_power_mw %.2f, logic %.2f (with %.1f mW of macro_mw)" \
  [expr {$total + $macro_mw}] [expr {$sram + $macro_mw}] [expr {$total - $sram}] $macro_mw]
