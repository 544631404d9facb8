# SPARE CELLS
# Gate groups cover every row within spare_gate_radius, and each clock domain gets spare scan flops within
# spare_flop_radius of each of its registers. Both radii sit under the check's limits, since legalization and
# the later repairs move cells by a few um. The gates are tied after tie repair, which would otherwise give
# every input a tie cell of its own.

source flow/clock_root.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ROW SAMPLES
# Points every spare_sample_step along the rows, on rows that far apart
set sample_step [expr {round($spare_sample_step * $dbu)}]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] [$row getBBox]
}
set row_samples {}
set next_y [$core yMin]
foreach y [lsort -integer [dict keys $rows_by_y]] {
  if {$y < $next_y} continue
  foreach box [dict get $rows_by_y $y] {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $sample_step} {
      lappend row_samples [list $x $y]
    }
  }
  set next_y [expr {$y + $sample_step}]
}

# A greedy cover of the targets by Manhattan circles of the radius, centred on candidates
proc cover_sites {targets candidates radius} {
  set path $::build_dir/spare_sites.txt
  set handle [open $path w]
  foreach point $targets {
    puts $handle "target $point"
  }
  foreach point $candidates {
    puts $handle "candidate $point"
  }
  close $handle
  return [split [string trim [exec python3 flow/spare_sites.py $path $radius]] \n]
}

# GATE GROUPS
# One strip of gates a group, centred on its site
set gate_radius [expr {round($spare_gate_radius * $dbu)}]
set gate_sites [cover_sites $row_samples $row_samples $gate_radius]
set group_width 0
dict for {master count} $spare_gates {
  incr group_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
set spare_gate_insts {}
set group 0
foreach site $gate_sites {
  lassign $site x y
  set x [expr {max([$core xMin], min([$core xMax] - $group_width, $x - $group_width / 2))}]
  dict for {master count} $spare_gates {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} type
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_g${group}_[string tolower $type]_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spare_gate_insts $inst
      incr x [[$inst getMaster] getWidth]
    }
  }
  incr group
}

# SPARE FLOPS
# Each stands among its domain's registers, on the ungated clock port, with SE on scan_en. Scan stitching
# then takes it into a chain of its domain. A flop is left free to change, since the tree builder stops on a
# dont_touch register.
set flop_radius [expr {round($spare_flop_radius * $dbu)}]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [regexp {^ICG} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend registers $root [list $x $y]
}
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set spare_flop_insts {}
foreach clock $spare_flop_clocks {
  if {![dict exists $registers $clock]} {
    error "no register is clocked from $clock"
  }
  set index 0
  set candidates [dict create]
  foreach point [dict get $registers $clock] {
    lassign $point x y
    set key [list [expr {$x / $sample_step / 2}] [expr {$y / $sample_step / 2}]]
    if {![dict exists $candidates $key]} {
      dict set candidates $key $point
    }
  }
  foreach site [cover_sites [dict get $registers $clock] [dict values $candidates] $flop_radius] {
    set inst [odb::dbInst_create $block [$db findMaster $spare_flop] spare_flop_${clock}_$index]
    $inst setLocation {*}$site
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$inst findITerm SE] connect $scan_enable_net
    lappend spare_flop_insts $inst
    incr index
  }
}
# Supply pins are joined before dont_touch is set, since global_connect skips dont_touch cells
global_connect
foreach inst $spare_gate_insts {
  $inst setDoNotTouch 1
}
puts "Spare cells: [llength $gate_sites] gate groups of [expr {[llength $spare_gate_insts] / [llength $gate_sites]}] gates,\
  [llength $spare_flop_insts] flops"

# TIES
# Each group or flop gets one tie-low cell, beside it, after tie repair has run
proc tie_spares {} {
  global block db tie_low spare_gate_insts spare_flop_insts
  set groups [dict create]
  foreach inst $spare_gate_insts {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    dict lappend groups $group $inst
  }
  foreach inst $spare_flop_insts {
    dict lappend groups [$inst getName] $inst
  }
  dict for {group insts} $groups {
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] ${group}_tie]
    set net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    lassign [[lindex $insts 0] getLocation] x y
    $tie setLocation [expr {$x - [[$tie getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    foreach inst $insts {
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch $touch
    }
    $net setDoNotTouch 1
  }
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
