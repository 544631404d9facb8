# CLOCK DOMAIN
# Walk back from the clock pin through clock gates, buffers and inverters to the clock port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    set clock_input [[$driver getInst] findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}
