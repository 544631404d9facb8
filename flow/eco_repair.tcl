source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/eco.tcl
set_thread_count $::env(THREADS)

# CORNERS
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

read_db $::env(DATABASE)
set_dont_use $dont_use_cells
source flow/parasitics.tcl
set block [ord::get_db_block]

# MODE
# In shift mode each clock gate's SE is taken as 0, as in the shift hold session after the tree, so that
# OpenSTA passes the clock through the gates
set mode $::env(MODE)
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}
# EXTRACTED WIRES
# New cells of an earlier session have no wires yet and are timed without them. The wires are read before the
# SDC, as the sign-off reads them, because the SDC picks each port budget's reference register, the one nearest
# the mean clock arrival, on the wires it sees then. Read after the SDC on run r25, the reference of clk_fab was
# a register 5.5 ps from the mean at FF, where the sign-off took one at the mean; the ECO left ahb_htrans[1]
# at +5.0 ps of hold, and the sign-off read -0.4 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
source flow/timing.tcl
proc slack_line {label} {
  return [format "%s %s: setup %.1f ps at SS, hold %.1f ps at FF" $::mode $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts [slack_line "before repair"]

# REPAIR
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
source flow/hold_report.tcl
set handle [open $build_dir/reports/eco_${mode}_hold_classes.txt w]
report_hold_classes $handle "$mode at FF before the repair on extracted wires, endpoints within $eco_hold_margin ps" \
  [hold_endpoints fast $eco_hold_margin]
# CONSTANT GATES
# OpenSTA takes the output of a gate whose inputs are all tied as a constant, and repair_design left such a net at
# 0.322 ns at SS on run r31 (20 inputs on an XNOR2x1), which the sign-off's slew check counts as any other. An
# XNOR2x2 in its place gave 0.184 ns on the same wires. Each such gate with eco_constant_loads loads or more takes
# the strongest usable cell of its function and threshold voltage.
proc tied_input {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc drive_strength {name} {
  if {![regexp {x(p)?([0-9]+)(?:p([0-9]+))?f?_ASAP7} $name -> below_one whole part]} {
    return 0
  }
  if {$below_one ne ""} {
    return "0.$whole"
  }
  return [expr {$part eq "" ? $whole : "$whole.$part"}]
}
proc usable {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
  set inputs {}
  set output NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $net
    }
  }
  if {![llength $inputs] || $output eq "NULL" || [llength [$output getITerms]] - 1 < $eco_constant_loads} continue
  if {[lsearch [lmap iterm $inputs {tied_input $iterm}] 0] >= 0} continue

  set cell [lindex [get_lib_cells $master] 0]
  set best $master
  foreach candidate [get_lib_cells *_ASAP7_75t_[lindex [split $master _] end]] {
    set name [get_name $candidate]
    if {[usable $name] && [drive_strength $name] > [drive_strength $best] && [sta::equiv_cells $cell $candidate]} {
      set best $name
    }
  }
  puts "constant gate [$inst getName] ($master, [expr {[llength [$output getITerms]] - 1}] loads): $best"
  if {$best ne $master} {
    $inst swapMaster [$db findMaster $best]
  }
}

# Slew and capacitance first, on the extracted wires of this mode
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
report_hold_classes $handle "$mode at FF after the repair" [hold_endpoints fast 0]
close $handle
puts [slack_line "after repair"]

# CHANGED CELLS AND NETS
# New and resized cells for the routing session to legalize, and every net whose pins changed, for it to
# route again. Every other cell and wire stays as it is.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
foreach {kind names} [list cells $changed nets $changed_nets] {
  set handle [open $build_dir/reports/eco_${mode}_$kind.txt w]
  puts -nonewline $handle [join $names \n]
  close $handle
}
puts "$mode: [llength $changed] cells new or resized, [llength $changed_nets] nets with new pins"
write_db $::env(DATABASE_OUT)
