source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
set_thread_count $::env(THREADS)
source flow/libraries.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 carry no straps, since a wider strap cannot fit between two kept tracks. M5 reaches the
# M8 and M9 mesh through single stacked vias added below.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V8 arrays at the default cut pitch break the deck's via spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across the whole macro, met by the core M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# MESH VIAS
# Each M5 strap meets each M8 strap of its net through stacked V5 to V7 vias. The M5 straps are centred on M7 tracks
# numbered 1 mod 5, and the vias stand on M6 tracks numbered 1 mod 5, so every landing is two tracks from a kept one.
# Landings are minimum width, and only as long as the minimum area needs.
set tech [ord::get_db_tech]
set stack [lmap name {VIA56 VIA67 VIA78} {$tech findVia $name}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] track_offset - track_step
set track_pitch [expr {$track_step / $kept_track_period}]
set half_width [expr {[$m6 getWidth] / 2}]
set landing_half_length 35            ;# the shortest minimum-width landing with the minimum area
proc track_positions {low high} {
  upvar track_offset offset track_pitch pitch kept_track_period period
  set found {}
  for {set track [expr {int(ceil(($low - $offset) / double($pitch)))}]} {$offset + $track * $pitch <= $high} {incr track} {
    if {$track % $period == 1} {
      lappend found [expr {$offset + $track * $pitch}]
    }
  }
  return $found
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set straps {}
  set mesh {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M5 { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M8 { lappend mesh [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  set count 0
  foreach strap $straps {
    lassign $strap x_low y_low x_high y_high
    set columns [track_positions [expr {$x_low + 12}] [expr {$x_high - 12}]]
    if {[llength $columns] != 1} {
      error "$net_name M5 strap at x [expr {$x_low / double($dbu)}] does not centre on an M7 track numbered 1 mod 5"
    }
    set x [lindex $columns 0]
    foreach bar $mesh {
      lassign $bar bar_x_low bar_low bar_x_high bar_high
      # The mesh ends short of the core's sides, so a strap there has no bar above it
      if {$x - 27 < $bar_x_low || $x + 27 > $bar_x_high} continue
      set rows [track_positions [expr {max($bar_low + 20, $y_low + 27)}] [expr {min($bar_high - 20, $y_high - 27)}]]
      set centre [expr {($bar_low + $bar_high) / 2}]
      set rows [lrange [lsort -command [list apply {{centre a b} {expr {abs($a - $centre) - abs($b - $centre)}}} $centre] $rows] 0 [expr {$mesh_via_rows - 1}]]
      foreach y $rows {
        foreach via $stack {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        odb::dbSBox_create $swire $m6 [expr {$x - $landing_half_length}] [expr {$y - $half_width}] \
          [expr {$x + $landing_half_length}] [expr {$y + $half_width}] STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {$y - $landing_half_length}] \
          [expr {$x + $half_width}] [expr {$y + $landing_half_length}] STRIPE
        incr count
      }
    }
  }
  puts "$net_name: $count stacked vias from M5 to M8"
}

# KEPT TRACK CLEARANCE
# No M6 or M7 supply shape may come closer to a kept track's centre line than half the minimum width
# plus the spacing that the shape's own width needs
set violations 0
foreach layer [list $m6 $m7] {
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $layer} {
            lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
    }
  }
  foreach shape $shapes {
    lassign $shape x_low y_low x_high y_high
    set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing $width]}]
    lassign [expr {$horizontal ? [list $y_low $y_high] : [list $x_low $x_high]}] low high
    for {set track [expr {int(ceil(($low - $clearance - $track_offset) / double($track_pitch)))}]} \
        {$track_offset + $track * $track_pitch < $high + $clearance} {incr track} {
      if {$track % $kept_track_period == $kept_track_index} {
        incr violations
        puts "[$layer getName] supply shape $shape is too close to kept track $track"
      }
    }
  }
}
if {$violations} {
  error "$violations supply shapes on M6 or M7 come too close to kept tracks"
}

# CONNECTIVITY
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $build_dir/pdn.odb
