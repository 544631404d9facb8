set block [ord::get_db_block]

# CHAINS PER DOMAIN
# The package numbers chains core first, then fab, then noc
set handle [open $scan_package]
set package_text [read $handle]
close $handle
set chain_counts {}
foreach {domain clock} {CORE clk_core FAB clk_fab NOC clk_noc} {
  if {![regexp "SCAN_CHAINS_$domain\\s*=\\s*(\\d+)\\s*;" $package_text -> count]} {
    error "SCAN_CHAINS_$domain is not a plain number in $scan_package"
  }
  dict set chain_counts $clock $count
}

source flow/clock_root.tcl

set scan_masters [lsort -unique [dict values $scan_flop_swap]]
set domain_flops [dict create clk_core {} clk_fab {} clk_noc {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which is no functional clock port"
  }
  dict lappend domain_flops $root $inst
}

# SYNCHRONIZER PAIRS
# A first stage is followed by its own second stage in the chain, so its output reaches nothing else
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [$net getITerms]
  foreach term [$net getITerms] {
    set through [[$term getInst] findITerm Y]
    if {[[$term getMTerm] getName] eq "A" && $through ne "NULL" && [$through getNet] ne "NULL"} {
      lappend loads {*}[[$through getNet] getITerms]
    }
  }
  foreach term $loads {
    if {[[$term getMTerm] getName] eq "D" && [string match $::synchronizer_pattern [[$term getInst] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}

# ORDER BY PLACEMENT
# A unit is a flop or a synchronizer pair, and the units on one leaf net form a leaf. Each domain's leaves are
# cut into one compact group a chain, by halving along the longer side of each group in proportion to its
# chains. A leaf is divided only where a cut falls inside it, so that a chain crosses from leaf to leaf
# about once a leaf. In run r15 no shift path within a leaf needed a hold buffer, and one in three between
# leaves did.
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 0]]
  }
  return $count
}

proc make_leaf {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 1]}]
    set y [expr {$y + [lindex $unit 2]}]
  }
  return [list $units [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

proc partition {leaves chains} {
  if {$chains == 1} {
    return [list $leaves]
  }
  set xs [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set ys [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set low_chains [expr {$chains / 2}]
  set flops 0
  foreach leaf $leaves {
    incr flops [flop_count [lindex $leaf 0]]
  }
  set target [expr {$flops * $low_chains / $chains}]
  set low {}
  set high {}
  set count 0
  foreach leaf [lsort -real -index $axis $leaves] {
    set size [flop_count [lindex $leaf 0]]
    if {$count >= $target} {
      lappend high $leaf
    } elseif {$count + $size <= $target} {
      lappend low $leaf
      incr count $size
    } else {
      set inside {}
      set outside {}
      foreach unit [lsort -integer -index $axis [lindex $leaf 0]] {
        if {$count < $target} {
          lappend inside $unit
          incr count [llength [lindex $unit 0]]
        } else {
          lappend outside $unit
        }
      }
      lappend low [make_leaf $inside]
      if {[llength $outside]} {
        lappend high [make_leaf $outside]
      }
    }
  }
  return [concat [partition $low $low_chains] [partition $high [expr {$chains - $low_chains}]]]
}

proc nearest {items x y} {
  set best inf
  set found 0
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $index
    }
    incr index
  }
  return $found
}

# From the lower left corner of the group, the chain goes on to the nearest leaf centre, and inside a leaf to
# the nearest unit, until the leaf is used up
proc chain_order {leaves} {
  set x [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 1}]]
  set y [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 2}]]
  set flops {}
  while {[llength $leaves]} {
    set index [nearest $leaves $x $y]
    set units [lindex $leaves $index 0]
    set leaves [lreplace $leaves $index $index]
    while {[llength $units]} {
      set index [nearest $units $x $y]
      lassign [lindex $units $index] insts x y
      set units [lreplace $units $index $index]
      lappend flops {*}$insts
    }
  }
  return $flops
}

set chain_index 0
set handle [open $report_dir/scan_chains.txt w]
puts $handle [format "%-6s %-9s %6s  %-40s %-40s" chain domain flops first last]
foreach clock {clk_core clk_fab clk_noc} {
  set flops [dict get $domain_flops $clock]
  set pairs {}
  foreach inst $flops {
    if {[string match $synchronizer_pattern [$inst getName]]} {
      set following [next_stage $inst]
      if {$following ne ""} {
        dict set pairs $inst $following
      }
    }
  }
  set seconds [dict values $pairs]
  set units {}
  foreach inst $flops {
    if {$inst in $seconds} continue
    set unit [list $inst]
    if {[dict exists $pairs $inst]} {
      lappend unit [dict get $pairs $inst]
    }
    lappend units [list $unit {*}[$inst getLocation]]
  }

  # Chains longer than the limit are still stitched, so placement goes on, and check_floorplan fails them
  set chains [dict get $chain_counts $clock]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  if {$per_chain > $scan_chain_max} {
    puts "WARNING: $clock has [llength $flops] scan flops, so its $chains chains hold about $per_chain each,\
      over the limit of $scan_chain_max. It needs [expr {int(ceil([llength $flops] / double($scan_chain_max)))}] chains."
  }

  # Registers that still share a wider clock net get their leaves from the tree builder, so each of their units stands alone
  set by_net [dict create]
  foreach unit $units {
    dict lappend by_net [[[lindex $unit 0 0] findITerm CLK] getNet] $unit
  }
  set leaves {}
  foreach members [dict values $by_net] {
    if {[flop_count $members] > $leaf_size} {
      foreach unit $members {
        lappend leaves [make_leaf [list $unit]]
      }
    } else {
      lappend leaves [make_leaf $members]
    }
  }

  foreach group [partition $leaves $chains] {
    set chain_flops [chain_order $group]

    # STITCH
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $net
    }
    foreach inst $chain_flops {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $output connect $net
      }
    }
    set tie [$scan_out getNet]
    if {$tie ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
      }
    }
    $scan_out connect $net

    puts $handle [format "%-6d %-9s %6d  %-40s %-40s" $chain_index $clock [llength $chain_flops] \
      [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
    incr chain_index
  }
}
close $handle
if {$chain_index != [llength [get_ports scan_in*]]} {
  error "stitched $chain_index chains for [llength [get_ports scan_in*]] scan inputs"
}
