# CLOCK LEAVES
# Each clock gate is cloned so that every copy drives one compact cluster of its registers, and the ungated
# registers of clk_core get leaf buffers over clusters of the same size. Gates and leaf buffers then stand at
# one level of the tree. A gate that drove 1,792 registers along the bank row set the latest arrival in run r07.

source flow/clock_clusters.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set leaf_diameter_dbu [expr {round($leaf_diameter * $dbu)}]

# GATE CLONES
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
set sram_gates 0
foreach gate $gates {
  # Gates in LVT, as the clock buffers, so that both track each other from SS to FF
  regsub {_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] _ASAP7_75t_L lvt
  $gate swapMaster [$db findMaster $lvt]
  set output [[$gate findITerm GCLK] getNet]
  set sinks [sink_iterms $output]

  # An SRAM gate drives its macro alone, from beside the clock pin, just outside the halo on the side that
  # the pins face
  set macro_pins [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {[llength $macro_pins]} {
    if {[llength $sinks] != 1} {
      error "[$gate getName] drives an SRAM and [expr {[llength $sinks] - 1}] other clock pins"
    }
    set pin_box [[lindex $macro_pins 0] getBBox]
    set macro_box [[[lindex $macro_pins 0] getInst] getBBox]
    set offset [expr {round($sram_gate_offset * $dbu) + [[$gate getMaster] getWidth] / 2}]
    if {[$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter]} {
      set x [expr {[$macro_box xMin] - $offset}]
    } else {
      set x [expr {[$macro_box xMax] + $offset}]
    }
    place_driver $gate [list $x [$pin_box yCenter]]
    incr sram_gates
    continue
  }

  set clusters [cluster_split [pin_points $sinks] $leaf_size $leaf_diameter_dbu]
  place_driver $gate [cluster_location [lindex $clusters 0]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_leaf$index]
    foreach iterm [$gate getITerms] {
      if {[is_input $iterm] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$output getName]_leaf$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point $cluster {
      set sink [lindex $point 0]
      $sink disconnect
      $sink connect $net
    }
    place_driver $copy [cluster_location $cluster]
    incr clones
  }
}
puts "[llength $gates] clock gates, $sram_gates of them for SRAMs, $clones clones, at most $leaf_size registers within $leaf_diameter um a gate"

# UNGATED LEAVES
set root [[$block findBTerm $leaf_clock] getNet]
set registers {}
foreach iterm [sink_iterms $root] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [regexp {^ICG|^BUF} [$master getName]]} continue
  lappend registers $iterm
}
set index 0
foreach cluster [cluster_split [pin_points $registers] $leaf_size $leaf_diameter_dbu] {
  incr index
  set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] clkleaf_${leaf_clock}_$index]
  set net [odb::dbNet_create $block clknet_leaf_${leaf_clock}_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach point $cluster {
    set sink [lindex $point 0]
    $sink disconnect
    $sink connect $net
  }
  place_driver $buffer [cluster_location $cluster]
}
puts "[llength $registers] ungated registers of $leaf_clock on $index leaf buffers"
global_connect
