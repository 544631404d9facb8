# Worst setup (SS) or hold (FF) slack through the enable pin of every RTL clock gate's ICG (u_gate.u_icg/ENA),
# func mode, on the hand-off's netlist, SPEF and SDC; one corner a session (PATH_CORNER SS or FF, HANDOFF, BUILD).
# No pass or fail: the sign-off judges the slack. Used for the SRAM gates' enable budget in the power record.
source flow/settings/common.tcl
set corner $::env(PATH_CORNER)
set handoff $::env(HANDOFF)
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_verilog $handoff/$design_top.v
link_design $design_top
read_spef $handoff/${design_top}_$corner.spef
read_sdc $handoff/${design_top}_func.sdc
set_propagated_clock [all_clocks]
set check [expr {$corner eq "FF" ? "min" : "max"}]
foreach pin [get_pins -hierarchical *u_gate.u_icg/ENA] {
  set path [find_timing_paths -path_delay $check -through $pin -group_path_count 1]
  puts [format "%s %s %8.1f  %s" $corner [get_full_name $pin] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
