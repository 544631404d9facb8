# CLK_CORE LEVELS
# The clock arrival at the input of each level of the tree, earliest and latest at SS and FF. The leaf level
# is every clock gate and leaf buffer, the sinks are the register and SRAM clock pins. Pins without a clk_core
# arrival are not counted.
proc level_arrivals {pins} {
  set found [dict create slow {} fast {}]
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_core]} continue
    dict for {corner time} [dict get $arrivals clk_core] {
      dict lappend found $corner [sta::time_sta_ui $time]
    }
  }
  return $found
}

proc clock_level_table {handle} {
  set block [ord::get_db_block]
  find_timing_paths -path_delay max -group_path_count 1
  set levels [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clktree_core_([a-z]+[0-9]*)} $name -> level]} {
      dict lappend levels $level [sta::find_pin $name/A]
    } elseif {[regexp {^clkleaf_} $name]} {
      dict lappend levels leaf [sta::find_pin $name/A]
    } elseif {[regexp {^ICG} $master]} {
      dict lappend levels leaf [sta::find_pin $name/CLK]
    }
  }
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [[[$pin instance] cell] name]]} {
      dict lappend levels sink $pin
    }
  }
  puts $handle [format "%-8s %6s %9s %9s %9s %9s" level pins ss_early ss_late ff_early ff_late]
  set order {root centre band split1 split2 split3 tap branch leaf sink}
  foreach level $order {
    if {![dict exists $levels $level]} continue
    set arrivals [level_arrivals [dict get $levels $level]]
    set count [llength [dict get $arrivals slow]]
    set columns {}
    foreach corner {slow fast} {
      set times [dict get $arrivals $corner]
      if {[llength $times]} {
        lappend columns [format %9.1f [tcl::mathfunc::min {*}$times]] [format %9.1f [tcl::mathfunc::max {*}$times]]
      } else {
        lappend columns [format %9s -] [format %9s -]
      }
    }
    puts $handle [format "%-8s %6d %s" $level $count [join $columns " "]]
  }
}
