# LATENCY BALANCE
# The tree builder pads the register tree and each gated branch with delay buffers to meet the latest branch,
# and misses by up to 140 ps, because it balances on its own estimates. Those delay buffers are taken out here,
# and the early branches are delayed again in steps that static timing measures, at SS, one stage at a time.
# A balance point is a clock gate's clock pin, which moves every register below the gate, or the registers and
# SRAM that one ungated leaf net drives.

proc slow_latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $::balance_clock slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found $::balance_clock slow]]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The first clock gate above a sink, or its own leaf net
proc balance_point {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^BUF} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return [list leaf [[$iterm getNet] getName]]
}

# Every register and SRAM clock pin of the clock, as {iterm point}
proc balance_sinks {} {
  set block [ord::get_db_block]
  # Clock arrivals are only found once a path search has updated the timing graph
  find_timing_paths -path_delay max -group_path_count 1
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks $iterm
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [$inst findITerm $::macro_clock_pin]
    }
  }
  set found {}
  foreach iterm $sinks {
    set pin [sta_pin $iterm]
    if {[slow_latency $pin] eq ""} continue
    lappend found [list $iterm [balance_point $iterm] $pin]
  }
  return $found
}

# Latencies of each point's sinks, for gates with the sinks of every branch below
proc point_latencies {sinks} {
  set points [dict create]
  foreach sink $sinks {
    lassign $sink iterm point pin
    dict lappend points $point [slow_latency $pin]
  }
  return $points
}

proc latency_summary {label sinks} {
  set latencies [concat {*}[dict values [point_latencies $sinks]]]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  puts [format "%s: %s over %d sinks, latency %.1f to %.1f ps, skew %.1f ps" $label $::balance_clock \
    [llength $latencies] $earliest $latest [expr {$latest - $earliest}]]
  return [list $earliest $latest]
}

# The points that hold a first or last register of a port, whose registers must sit close to their
# interface's mean arrival
proc port_points {sinks interfaces} {
  set registers [dict create]
  foreach {interface sides} $interfaces {
    set found {}
    if {[llength [dict get $sides in]]} {
      lappend found {*}[get_fanout -from [get_ports [dict get $sides in]] -endpoints_only -only_cells -flat]
    }
    if {[llength [dict get $sides out]]} {
      lappend found {*}[get_fanin -to [get_ports [dict get $sides out]] -startpoints_only -only_cells -flat]
    }
    foreach cell $found {
      dict set registers [get_full_name $cell] 1
    }
  }
  set points [dict create]
  foreach sink $sinks {
    lassign $sink iterm point pin
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      dict set points $point 1
    }
  }
  return $points
}

# DELAY BUFFERS OUT
proc remove_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# DELAY STAGES IN
# Each round adds one buffer at every point whose earliest sink is below the window, unless its latest sink
# would then pass the target. A gate gets a small buffer on its clock pin, a leaf a buffer between its driver
# and its sinks. With the scope "ports", port points are held below the latest port register and the other
# points only lifted out of the tail below the whole clock's latest sink (balance_tail_target).
proc balance_round {sinks port_target window step_estimate} {
  set block [ord::get_db_block]
  set points [point_latencies $sinks]
  set added 0
  dict for {point latencies} $points {
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    lassign $point kind name
    set target $port_target
    if {[dict exists $::port_points $point]} {
      set floor [expr {$target - $::balance_port_window}]
    } elseif {$::balance_scope eq "all"} {
      set floor [expr {$target - $window}]
    } else {
      # Outside the port branches only the early tail is lifted, towards the latest sink of the whole clock
      set target $::balance_tail_target
      set floor [expr {$target - $::balance_tail_window}]
    }
    if {$earliest >= $floor} continue
    set step [expr {[dict exists $step_estimate $kind] ? [dict get $step_estimate $kind] : 20.0}]
    if {$latest + $step > $target + $::balance_overshoot} continue
    if {$kind eq "gate"} {
      set iterm [[$block findInst $name] findITerm CLK]
      set net [$iterm getNet]
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $::balance_gate_buffer -net [$net getName] \
        -load_pins [list [sta_pin $iterm]] \
        -location [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]] \
        -buffer_name clkdelay_[incr ::balance_index] -net_name clknet_delay_$::balance_index
    } else {
      set net [$block findNet $name]
      set loads {}
      set x 0
      set y 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
        lappend loads [sta_pin $iterm]
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
      }
      if {![llength $loads]} continue
      set count [llength $loads]
      insert_buffer -buffer_cell $::balance_leaf_buffer -net $name -load_pins $loads \
        -location [list [expr {double($x) / $count / $::dbu}] [expr {double($y) / $count / $::dbu}]] \
        -buffer_name clkdelay_[incr ::balance_index] -net_name clknet_delay_$::balance_index
    }
    incr added
  }
  return $added
}

# CLOCK SLEW
# A clock pin whose slew at SS passes the limit gets a stronger driver on its net, one size a round
proc upsize_clock_drivers {limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  find_timing_paths -path_delay max -group_path_count 1
  set drivers [dict create]
  foreach pin [concat [sta::all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"]] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set resized 0
  foreach inst [dict values $drivers] {
    set name [[$inst getMaster] getName]
    set next [dict get $::clock_upsize [expr {[dict exists $::clock_upsize $name] ? $name : ""}]]
    if {$next eq ""} continue
    $inst swapMaster [$db findMaster $next]
    incr resized
  }
  return [list [dict size $drivers] $resized]
}
