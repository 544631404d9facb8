source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/floorplan.tcl
set_thread_count $::env(THREADS)
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/libraries.tcl

# NETLIST
read_verilog $build_dir/synth.v
link_design $design_top
set_dont_use $dont_use_cells
source flow/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Every flop becomes its SDFH twin of the same drive. SE goes to scan_en now, SI is stitched after placement.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flop_swap $master]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_swap $master]] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
  } elseif {[string match DFF* $master] || [string match ASYNC* $master]} {
    error "[$inst getName] is a $master, which has no scan twin in the swap table"
  }
}
puts "Scan flops: $swapped"

# OUTLINE
# Frozen at RTL freeze. The core was sized then at the starting utilization from the scan netlist and the
# macros, 2:1 with the long side east-west, and the RTL change of WALK_LIMIT kept it.
lassign $die_outline die_width die_height
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ROUTING TRACKS
# The platform's tracks, except that every fifth M6 and M7 track in the preferred direction is left out.
# Those tracks stay free for the top level, so no shape of the block lands on them.
set handle [open $platform_dir/openRoad/make_tracks.tcl]
set track_lines [split [read $handle] \n]
close $handle
foreach line $track_lines {
  if {[regexp {^make_tracks\s+(\S+)\s+(.*)$} $line -> layer options] && $layer ni $kept_track_layers} {
    make_tracks $layer {*}$options
  }
}
foreach line $track_lines {
  if {![regexp {^make_tracks\s+(\S+)\s+(.*)$} $line -> layer options] || $layer ni $kept_track_layers} continue
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [odb::dbTrackGrid_create $block $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  foreach axis {x y} span [list $die_width $die_height] {
    set offset [expr {round([dict get $options -${axis}_offset] * $dbu)}]
    set pitch [expr {round([dict get $options -${axis}_pitch] * $dbu)}]
    set preferred [expr {($axis eq "y") == $horizontal}]
    set add [expr {$axis eq "x" ? "addGridPatternX" : "addGridPatternY"}]
    if {!$preferred} {
      $grid $add $offset [expr {(round($span * $dbu) - $offset) / $pitch + 1}] $pitch
      continue
    }
    set step [expr {$pitch * $kept_track_period}]
    for {set index 0} {$index < $kept_track_period} {incr index} {
      if {$index == $kept_track_index} continue
      set origin [expr {$offset + $index * $pitch}]
      $grid $add $origin [expr {(round($span * $dbu) - $origin) / $step + 1}] $step
    }
  }
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
$block setMinLayerForClock [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]

# MACRO ROW
# One row north of centre. Facing pairs share a channel for their port logic, backs keep a blocked gap.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$pattern* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set row_width 0.0
set row_offsets {}
set previous ""
foreach entry $macro_row {
  lassign $entry pattern master orientation facing
  set inst [find_macro $pattern]
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], expected $master"
  }
  if {$previous ne ""} {
    lassign $previous previous_pattern - - previous_facing
    set gap $macro_back_gap
    if {$previous_facing eq "east" || $facing eq "west"} {
      set gap $bank_channel
    }
    if {([string match dir* $pattern] && $facing eq "west") || ([string match dir* $previous_pattern] && $previous_facing eq "east")} {
      set gap $directory_channel
    }
    set row_width [expr {$row_width + $gap}]
  }
  lappend row_offsets $row_width
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
  set previous $entry
}

set macro_height [expr {[[[find_macro [lindex $macro_row 0 0]] getMaster] getHeight] / double($dbu)}]
set free_height [expr {$core_height - $macro_height}]
if {$free_height < 4 * $macro_halo} {
  error "core height $core_height um leaves no bands around the $macro_height um macro row"
}

# Macro corners sit on a 2.16 um grid, where the row grid (0.27) and the M4 pin tracks (0.048) meet
set macro_grid 2.16
set row_y [expr {$macro_grid * round(($core_margin + $free_height * (1.0 - $north_band_share)) / $macro_grid)}]
set row_x [expr {$core_margin + ($core_width - $row_width) / 2.0}]
lassign $macro_stacked upper lower
foreach entry $macro_row offset $row_offsets {
  lassign $entry pattern master orientation facing
  set x [expr {$site_width * round(($row_x + $offset) / $site_width)}]
  set inst [find_macro $pattern]
  set y $row_y
  if {$pattern eq $upper} {
    set y [expr {$row_y + $macro_height - [[$inst getMaster] getHeight] / double($dbu) + $macro_stacked_gap}]
    place_macro -macro_name [[find_macro $lower] getName] -location [list $x $row_y] -orientation $orientation -exact
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# A macro outside the core or over another one stops the flow
set core_box [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}

# TAPS AND KEEP-OUTS
# Rows within the halo of a macro are cut, which keeps cells out of the halo and the back gaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# NOC PINS
# Bit i enters on the west edge and leaves on the east edge on the same M4 track, so the link runs straight across
set noc_pairs {}
for {set bit 0} {$bit < 288} {incr bit} {
  lappend noc_pairs "noc_flit_in\[$bit\]" "noc_flit_out\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend noc_pairs "noc_credit_out\[$bit\]" "noc_credit_in\[$bit\]"
}
set track_offset 0.012
set track_pitch 0.048
set low [expr {ceil(($core_margin + $noc_pin_margin - $track_offset) / $track_pitch)}]
set high [expr {floor(($core_margin + $core_height - $noc_pin_margin - $track_offset) / $track_pitch)}]
set pair_count [expr {[llength $noc_pairs] / 2}]
set step [expr {($high - $low) / double($pair_count - 1)}]
set handle [open $report_dir/noc_pin_order.txt w]
puts $handle [format "%-20s %-20s %10s" west east y_um]
set index 0
foreach {west east} $noc_pairs {
  set y [expr {$track_offset + $track_pitch * round($low + $index * $step)}]
  place_pin -pin_name $west -layer $pin_layer_horizontal -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  place_pin -pin_name $east -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size {0.24 0.024} -force_to_die_boundary
  puts $handle [format "%-20s %-20s %10.3f" $west $east $y]
  incr index
}
close $handle

# OTHER PINS
foreach entry $pin_regions {
  lassign $entry pattern side start end
  set edge [dict get {north top south bottom} $side]
  set from [expr {$core_margin + $start * $core_width}]
  set to [expr {$core_margin + $end * $core_width}]
  set_io_pin_constraint -pin_names [get_ports $pattern] -region $edge:$from-$to
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# NOC STAGE COLUMNS
# Each NoC flop stands on the row nearest its own pin, in a column just inside its edge, so bit i runs
# straight across. The flops are fixed before global placement.
proc noc_flop {name} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set cells [get_cells -quiet -of_objects $pins]
  if {[llength $cells] != 1} {
    error "$name reaches [llength $cells] flops, expected one"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set core_box [$block getCoreArea]
set row_pitch [expr {round($row_height * $dbu)}]
set row_count [expr {[$core_box dy] / $row_pitch}]
set column_offset [expr {round($noc_column_offset * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set column_count 0
foreach {west east} $noc_pairs {
  foreach name [list $west $east] side {west east} {
    set inst [noc_flop $name]
    set width [[$inst getMaster] getWidth]
    set pin_box [[$block findBTerm $name] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row [expr {max(0, min($row_count - 1, ($pin_y - [$core_box yMin]) / $row_pitch))}]
    set y [expr {[$core_box yMin] + $row * $row_pitch}]
    set x [expr {$side eq "west" ? [$core_box xMin] + $column_offset : [$core_box xMax] - $column_offset - $width}]
    # Step inward past a tap cell that the column would touch
    if {[dict exists $taps $y]} {
      foreach tap_x [lsort -integer [dict get $taps $y]] {
        if {$tap_x < $x + $width + $site && $x < $tap_x + $tap_width + $site} {
          set x [expr {$side eq "west" ? $tap_x + $tap_width + $site : $tap_x - $site - $width}]
        }
      }
    }
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr column_count
  }
}
puts "NoC stage flops fixed in the edge columns: $column_count"

# REPORT
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $handle [format "cells %.1f um2, macros %.1f um2, utilization %.3f" $cell_area $macro_area \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "macro row at y %.3f, north band %.3f um, south band %.3f um" $row_y \
  [expr {$core_margin + $core_height - $row_y - $macro_height}] [expr {$row_y - $core_margin}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $handle [format "%-40s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $handle

write_db $build_dir/floorplan.odb
