# HOLD BY ENDPOINT CLASS
# A hold path ends on an SRAM input, on a scan input of a flop, on another register pin or on an output port.
# Paths that start at an input port are counted apart, whatever their end.

proc hold_class {endpoint startpoint_is_port} {
  if {$startpoint_is_port} {
    return "input ports"
  }
  set inst [$endpoint getInst]
  if {[string match output* [$inst getName]]} {
    return "output ports"
  }
  if {[[$inst getMaster] isBlock]} {
    return "SRAM inputs"
  }
  if {[[$endpoint getMTerm] getName] eq "SI"} {
    return "scan SI"
  }
  return "register to register"
}

set hold_classes {"SRAM inputs" "scan SI" "input ports" "register to register" "output ports"}

# Failing hold endpoints of one scene, by class, as {count worst_ps total_ps}
proc hold_endpoints {scene margin} {
  set found [dict create]
  foreach class $::hold_classes {
    dict set found $class {0 inf 0.0}
  }
  foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set from_port [[get_property $path startpoint] is_top_level_port]
    if {$from_port} {
      set class "input ports"
    } elseif {[$endpoint is_top_level_port]} {
      set class "output ports"
    } else {
      set class [hold_class [sta::sta_to_db_pin $endpoint] 0]
    }
    lassign [dict get $found $class] count worst total
    dict set found $class [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
  return $found
}

# Hold buffers by the class of the pin that their chain ends on
proc hold_buffers {} {
  set found [dict create]
  foreach class $::hold_classes {
    dict set found $class 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set source [[$inst findITerm A] getNet]
    while {$source ne "NULL"} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set from_port [expr {$source ne "NULL" && ([llength [$source getBTerms]] ||
      ([$source getFirstOutput] ne "NULL" && [string match input* [[[$source getFirstOutput] getInst] getName]]))}]
    set net [[$inst findITerm Y] getNet]
    set endpoint ""
    if {!$from_port && [llength [$net getBTerms]]} {
      dict incr found "output ports"
      continue
    }
    while {$net ne "NULL" && $endpoint eq ""} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[string match hold* [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          set endpoint $iterm
          break
        }
      }
      set net $next
    }
    if {$endpoint eq ""} continue
    dict incr found [hold_class $endpoint $from_port]
  }
  return $found
}

proc report_hold_classes {handle label endpoints} {
  set buffers [hold_buffers]
  puts $handle $label
  puts $handle [format "  %-22s %9s %10s %12s %8s" class endpoints worst_ps total_ps buffers]
  foreach class $::hold_classes {
    lassign [dict get $endpoints $class] count worst total
    set worst [expr {$count ? [format %.1f $worst] : "-"}]
    puts $handle [format "  %-22s %9d %10s %12.1f %8d" $class $count $worst $total [dict get $buffers $class]]
  }
}
