source flow/settings/common.tcl
set corner $::env(VIEW_CORNER)
set failures 0

proc result {passed message} {
  if {$passed} {
    puts "LOADED $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# A view that raises an error fails, and the session goes on to the next one
proc attempt {label script} {
  if {[catch {uplevel 1 $script} message]} {
    result 0 "$label: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# LIBERTY
suppress_msg 1212
set libraries_read [attempt "the $corner cell and macro libraries" {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
}]
set view_lib $::env(VIEW_LIBERTY)
set block_pins {}
if {[attempt $view_lib {read_liberty $view_lib}]} {
  set cell [get_lib_cells -quiet ${design_top}_$corner/$design_top]
  if {![llength $cell]} {
    result 0 "$view_lib has no cell ${design_top}_$corner/$design_top"
  } else {
    foreach pin [get_lib_pins ${design_top}_$corner/$design_top/*] {
      if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
        lappend block_pins [get_name $pin]
      }
    }
    result [expr {[llength $block_pins] > 0}] "$view_lib, cell $design_top with [llength $block_pins] signal pins"
  }
}

# NETLIST
# Taps are physical cells without a timing view, so they alone may stay black boxes
set netlist $::env(VIEW_NETLIST)
set linked [expr {$libraries_read && [attempt $netlist {
  read_verilog $netlist
  link_design $design_top
}]}]
if {$linked} {
  set masters [dict create]
  foreach instance [get_cells *] {
    dict incr masters [get_property $instance ref_name]
  }
  set boxes {}
  dict for {master count} $masters {
    if {![llength [get_lib_cells -quiet */$master]]} {
      lappend boxes "$count $master"
    }
  }
  set others [lsearch -all -inline -not -glob $boxes {* TAPCELL*}]
  set ports [lsort [lmap port [get_ports *] {get_name $port}]]
  result [expr {![llength $others]}] "$netlist, [llength [get_cells *]] instances, [llength $ports] ports,\
    black boxes: [expr {[llength $boxes] ? [join $boxes ", "] : "none"}]"
  if {[llength $block_pins]} {
    set missing {}
    foreach port $ports {
      if {$port ni $block_pins} {
        lappend missing $port
      }
    }
    set extra {}
    foreach pin $block_pins {
      if {$pin ni $ports} {
        lappend extra $pin
      }
    }
    result [expr {![llength $missing] && ![llength $extra]}] \
      "$view_lib pins equal the netlist's ports ([llength $missing] ports missing, [llength $extra] pins extra)"
  }
}

# PARASITICS
# A driver without a load needs no parasitics: unread inputs and the tree's dummy loads
if {$linked && [attempt $::env(VIEW_SPEF) {read_spef $::env(VIEW_SPEF)}]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  set unloaded 0
  set loaded {}
  foreach line [lsearch -all -inline -regexp $lines {^\s+\S}] {
    set name [string trim $line]
    # A port's net has the port's name in the flat netlist, and an open output pin has no net
    if {[string first / $name] >= 0} {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [$pin net] : ""}]
      set open [expr {[llength $pin] && $net eq "NULL"}]
    } else {
      set net [get_nets -quiet $name]
      set open 0
    }
    if {$open || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} [join $lines \n] -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} [join $lines \n] -> partial]} {
    result 0 "$::env(VIEW_SPEF): no annotation report"
  } else {
    result [expr {![llength $loaded] && $partial == 0}] "$::env(VIEW_SPEF), $unannotated drivers without\
      parasitics ($unloaded without a load[expr {[llength $loaded] ? ", first loaded: [lindex $loaded 0]" : ""}]),\
      $partial partially annotated"
  }
}

# CONSTRAINTS
# While the SDC is read, an object query that matches nothing is an error, as in the flow
if {$linked} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::strict_$command
    # With {*} here, OpenSTA's read_sdc reports a list error in place of this one, so the call goes through eval
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [eval [linsert $args 0 ::strict_COMMAND]]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  foreach sdc $::env(VIEW_SDC) {
    if {[attempt $sdc {read_sdc $sdc}]} {
      result [expr {[llength [all_clocks]] == 3}] "$sdc, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    }
  }
  foreach command $queries {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {[llength [all_clocks]]} {
    puts [format "INFO %s worst setup %.1f ps, worst hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}

if {$failures} {
  puts "read_views: $failures failed at $corner"
  exit 1
}
puts "read_views: every view loaded at $corner"
