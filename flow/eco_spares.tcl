set started [expr {[info exists ::env(ECO_STARTED)] ? $::env(ECO_STARTED) : [clock seconds]}]
set eco_dir [file normalize $::env(ECO_DIR)]
# The settings make the folder that BUILD names, and make exports the main flow's: here it is the ECO's own
set ::env(BUILD) $eco_dir
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/finish.tcl
source flow/settings/eco.tcl
package require json
package require json::write
set_thread_count $::env(THREADS)

# INPUTS
# ECO_CONNECT_ONLY=1 stops after the connections, for a placed database without wires
set connect_only [expr {[info exists ::env(ECO_CONNECT_ONLY)] && $::env(ECO_CONNECT_ONLY)}]
set inputs {BASE_DB PATCH}
if {!$connect_only} {
  lappend inputs BASE_DEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "input $name is not given or not found"
  }
}
set work_dir $eco_dir/work
file mkdir $work_dir
set handle [open $::env(PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
foreach key {cells flops rewire registers} {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

read_db $::env(BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The logic side names instances as the Verilog netlist spells them, where the database escapes each bracket
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  return $inst
}

proc find_iterm {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    error "pin $name is not of the form instance/pin"
  }
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name for pin $name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  return $iterm
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "spare [$inst getName] has no output pin"
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# FREE SPARES
# A gate is free while its output has no net, a flop while its D is on its own tie
set free [dict create]
set spare_group [dict create]
set group_ties [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(spare_g[0-9]+)_tie$} $name -> group]} {
    dict set group_ties $group [center [$inst getBBox]]
  } elseif {[regexp {^(spare_g[0-9]+)_} $name -> group]} {
    dict set spare_group $name $group
    if {[[output_iterm $inst] getNet] eq "NULL"} {
      dict lappend free [regsub {_ASAP7_75t_[A-Z]+$} $master {}] $inst
    }
  } elseif {[regexp {^spare_flop_(.+)_[0-9]+$} $name -> clock] && $master eq $spare_flop} {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL" && [$d_net getName] eq "${name}_low"} {
      dict lappend free flop:$clock $inst
    }
  }
}
set free_counts [lmap {kind insts} $free {string cat $kind " " [llength $insts]}]
puts "free spares: [join $free_counts {, }]"

# PATCH ITEMS
# Cells and flops alike; a flop's kind is its clock
set items [dict create]
foreach cell [dict get $patch cells] {
  set type [dict get $cell type]
  if {![dict exists $spare_gates ${type}_ASAP7_75t_L]} {
    error "patch cell [dict get $cell name]: $type is not a spare gate type"
  }
  if {[dict exists $items [dict get $cell name]]} {
    error "patch names [dict get $cell name] twice"
  }
  dict set items [dict get $cell name] [dict create kind $type master [$db findMaster ${type}_ASAP7_75t_L] \
    pins [dict get $cell pins]]
}
foreach flop [dict get $patch flops] {
  set clock [dict get $flop clock]
  if {$clock ni $spare_flop_clocks} {
    error "patch flop [dict get $flop name]: no spare flops on clock $clock"
  }
  foreach pin [dict keys [dict get $flop pins]] {
    if {$pin ni {D QN}} {
      error "patch flop [dict get $flop name] connects $pin, where only D and QN are free on a spare flop"
    }
  }
  if {[dict exists $items [dict get $flop name]]} {
    error "patch names [dict get $flop name] twice"
  }
  dict set items [dict get $flop name] [dict create kind flop:$clock master [$db findMaster $spare_flop] \
    pins [dict get $flop pins]]
}

# REFERENCES
# Base pins and ports are read before any change, so each names the net on it in the base
proc ref_kind {ref} {
  if {[dict size $ref] != 1 || [lindex $ref 0] ni {new pin port const}} {
    error "reference {$ref} is none of new, pin, port, const"
  }
  return [lindex $ref 0]
}
set base_refs [dict create]
proc base_ref {ref} {
  set kind [ref_kind $ref]
  set value [dict get $ref $kind]
  if {[dict exists $::base_refs $kind:$value]} {
    return [dict get $::base_refs $kind:$value]
  }
  if {$kind eq "pin"} {
    set iterm [find_iterm $value]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "base pin $value has no net"
    }
    set found [list $net [center [$iterm getBBox]]]
  } else {
    set bterm [$::block findBTerm $value]
    if {$bterm eq "NULL"} {
      set bterm [$::block findBTerm [string map {\[ \\[ \] \\]} $value]]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no port $value with a net"
    }
    set found [list [$bterm getNet] [center [$bterm getBBox]]]
  }
  dict set ::base_refs $kind:$value $found
  return $found
}

set drivers [dict create]
set loads [dict create]
dict for {name item} $items {
  dict for {pin ref} [dict get $item pins] {
    set mterm [[dict get $item master] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "patch item $name: [[dict get $item master] getName] has no pin $pin"
    }
    set kind [ref_kind $ref]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind ne "new"} {
        error "patch item $name drives $pin onto {$ref}, where an output takes a new net"
      }
      set net_name [dict get $ref new]
      if {[dict exists $drivers $net_name]} {
        error "new net $net_name has two drivers"
      }
      if {[$block findNet $net_name] ne "NULL"} {
        error "new net $net_name is already a net of the base"
      }
      dict set drivers $net_name [list $name $pin]
    } elseif {$kind eq "new"} {
      dict lappend loads [dict get $ref new] [list $name $pin]
    } elseif {$kind in {pin port}} {
      base_ref $ref
    }
  }
  if {![string match flop:* [dict get $item kind]]} {
    foreach mterm [[dict get $item master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" &&
          ![dict exists [dict get $item pins] [$mterm getName]]} {
        error "patch cell $name leaves input [$mterm getName] of [dict get $item kind] unconnected"
      }
    }
  }
}
set rewired [dict create]
foreach rewire [dict get $patch rewire] {
  set iterm [find_iterm [dict get $rewire inst]/[dict get $rewire pin]]
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
    error "rewire of $pin: only inputs are rewired"
  }
  set ref [dict get $rewire net]
  if {[ref_kind $ref] in {pin port}} {
    base_ref $ref
  } elseif {[ref_kind $ref] eq "new"} {
    dict lappend loads [dict get $ref new] [list "" $pin]
  }
  dict set rewired $pin $ref
}
foreach net_name [dict keys $loads] {
  if {![dict exists $drivers $net_name]} {
    error "new net $net_name has loads and no driver in the patch"
  }
}

# SPARE CHOICE
# Each item goes to the free spare of its kind nearest to the centroid of its pins: its base pins, the base
# pins rewired onto its new nets, and the spares already chosen for the items it shares a new net with. The
# choice is made again until it stands, since the items of a cone place one another.
set fixed_points [dict create]
set links [dict create]
set unit_registers [dict create]
dict for {name item} $items {
  set points {}
  set neighbours {}
  dict for {pin ref} [dict get $item pins] {
    set kind [ref_kind $ref]
    if {$kind in {pin port}} {
      lappend points [lindex [base_ref $ref] 1]
    } elseif {$kind eq "new"} {
      set net_name [dict get $ref new]
      lassign [dict get $drivers $net_name] driver
      if {$driver ne $name} {
        lappend neighbours $driver
      } elseif {[dict exists $loads $net_name]} {
        foreach load [dict get $loads $net_name] {
          lassign $load other pin_name
          if {$other eq ""} {
            lappend points [center [[find_iterm $pin_name] getBBox]]
          } elseif {$other ne $name} {
            lappend neighbours $other
          }
        }
      }
    }
  }
  dict set fixed_points $name $points
  dict set links $name [lsort -unique $neighbours]
}

# A new register stands among its own unit's registers: its fixed points are the base registers that share its
# instance path, where there are any. Run on the trial, a flop placed by its pins alone went to the far band
# and took a port's path across the die (setup -105.8 ps on pt_valid).
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set path [string range [$inst getName] 0 [string last . [$inst getName]]]
  if {$path ne ""} {
    dict lappend unit_registers $path [center [$inst getBBox]]
  }
}
dict for {name item} $items {
  if {![string match flop:* [dict get $item kind]]} continue
  set path [string range $name 0 [string last . $name]]
  if {$path ne "" && [dict exists $unit_registers $path]} {
    dict set fixed_points $name [dict get $unit_registers $path]
    dict set links $name {}
    puts "$name stands among the [llength [dict get $unit_registers $path]] registers of $path"
  }
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::fixed_points $b]] - [llength [dict get $::fixed_points $a]]}
}}} [dict keys $items]]
set choice [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set taken [dict create]
  set next [dict create]
  foreach name $order {
    set points [dict get $fixed_points $name]
    foreach other [dict get $links $name] {
      if {[dict exists $choice $other]} {
        lappend points [center [[lindex [dict get $choice $other] 0] getBBox]]
      }
    }
    if {![llength $points]} continue
    set target [centroid $points]
    set kind [dict get $items $name kind]
    set best ""
    foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
      if {[dict exists $taken $inst]} continue
      set gap [distance $target [center [$inst getBBox]]]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "no free spare $kind left for patch item $name"
    }
    dict set taken $best 1
    dict set next $name [list $best $best_gap $target]
  }
  set stable [expr {[dict size $next] == [dict size $items]}]
  dict for {name chosen} $next {
    if {![dict exists $choice $name] || [lindex [dict get $choice $name] 0] ne [lindex $chosen 0]} {
      set stable 0
    }
  }
  set choice $next
  if {$stable} break
}
set unplaced {}
foreach name [dict keys $items] {
  if {![dict exists $choice $name]} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "patch items with no pin in the base and no placed neighbour: [join $unplaced {, }]"
}
puts "spares chosen in $round rounds[expr {$round > 20 ? " (no fixed point: the last choice stands)" : ""}]"

# NETS BEFORE
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# CONSTANTS
# Logic 0 is the tie of the spare's own group (or flop), logic 1 the output of a free spare inverter, whose
# input stands on its own group's tie already: one of the same group if there is one, else the nearest
proc group_of {inst} {
  set name [$inst getName]
  if {[dict exists $::spare_group $name]} {
    return [dict get $::spare_group $name]
  }
  return $name
}

proc nearest_group {point} {
  set best ""
  dict for {group place} $::group_ties {
    set gap [distance $point $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $group
      set best_gap $gap
    }
  }
  return $best
}

set high_nets [dict create]
set const_spares {}
proc const_net {value group point} {
  if {$value == 0} {
    set net [$::block findNet ${group}_low]
    if {$net eq "NULL"} {
      error "no tie net ${group}_low for a constant 0"
    }
    return $net
  }
  if {$value != 1} {
    error "constant $value is neither 0 nor 1"
  }
  if {[dict exists $::high_nets $group]} {
    return [dict get $::high_nets $group]
  }
  set best ""
  foreach inst [expr {[dict exists $::free INVx2] ? [dict get $::free INVx2] : {}}] {
    if {[dict exists $::used [$inst getName]]} continue
    set gap [distance $point [center [$inst getBBox]]]
    set rank [expr {[group_of $inst] eq $group ? -1 : $gap}]
    if {$best eq "" || $rank < $best_rank} {
      set best $inst
      set best_rank $rank
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no free spare inverter left for a constant 1 near group $group"
  }
  set net [odb::dbNet_create $::block [$best getName]_high]
  $best setDoNotTouch 0
  reconnect [output_iterm $best] $net
  dict set ::used [$best getName] 1
  lappend ::const_spares [list $best $best_gap $group]
  dict set ::high_nets $group $net
  return $net
}

# CONNECTIONS
# The spare ties' nets are dont_touch, which stops any change of their pins: a net loses the flag for the
# change and has it back afterwards. A spare flop's QN keeps its scan chain net, which becomes the item's new
# net.
set held_touch [dict create]
proc reconnect {iterm net} {
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      dict set ::held_touch [$other getName] $other
    }
  }
  $iterm disconnect
  $iterm connect $net
}

set used [dict create]
dict for {name chosen} $choice {
  dict set used [[lindex $chosen 0] getName] 1
}
set new_nets [dict create]
dict for {net_name driver} $drivers {
  lassign $driver name pin
  set iterm [[lindex [dict get $choice $name] 0] findITerm $pin]
  if {[string match flop:* [dict get $items $name kind]]} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "spare flop [[$iterm getInst] getName] has no net on $pin"
    }
  } else {
    set net [odb::dbNet_create $block $net_name]
    [$iterm getInst] setDoNotTouch 0
    reconnect $iterm $net
  }
  dict set new_nets $net_name $net
}

proc resolve {ref group point} {
  switch [ref_kind $ref] {
    new {return [dict get $::new_nets [dict get $ref new]]}
    const {return [const_net [dict get $ref const] $group $point]}
    default {return [lindex [base_ref $ref] 0]}
  }
}

dict for {name chosen} $choice {
  set inst [lindex $chosen 0]
  $inst setDoNotTouch 0
  dict for {pin ref} [dict get $items $name pins] {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
    set net [resolve $ref [group_of $inst] [center [$inst getBBox]]]
    reconnect $iterm $net
  }
}
dict for {pin ref} $rewired {
  set iterm [find_iterm $pin]
  set point [center [$iterm getBBox]]
  reconnect $iterm [resolve $ref [nearest_group $point] $point]
}
foreach net [dict values $held_touch] {
  $net setDoNotTouch 1
}

# TOUCHED NETS
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
puts "[dict size $choice] spares connected, [llength $const_spares] inverters for constants, [dict size $rewired] base pins rewired, [llength $touched] nets touched"

# SPARES REPORT
set report_dir $eco_dir/reports
file mkdir $report_dir
set dbu [$block getDbUnitsPerMicron]
set handle [open $report_dir/spares_used.txt w]
puts $handle [format "%-32s %-36s %-12s %-22s %s" "patch item" "spare" "type" "location (um)" "distance (um)"]
proc spare_line {handle label inst gap} {
  lassign [$inst getLocation] x y
  puts $handle [format "%-32s %-36s %-12s %-22s %.2f" $label [$inst getName] \
    [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] \
    [format "%.3f %.3f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] [expr {double($gap) / $::dbu}]]
}
dict for {name chosen} $choice {
  spare_line $handle $name [lindex $chosen 0] [lindex $chosen 1]
}
foreach entry $const_spares {
  lassign $entry inst gap group
  spare_line $handle "logic 1 for $group" $inst $gap
}
set register_kinds [lmap register [dict get $patch registers] {dict get $register kind}]
set cone_gates 0
foreach register [dict get $patch registers] {
  if {[dict exists $register cone_gates]} {
    incr cone_gates [dict get $register cone_gates]
  }
}
puts $handle [format "registers: %d new, %d changed, %d cone gates by the logic side; %d gates and %d flops placed here" \
  [llength [lsearch -all -exact $register_kinds new]] [llength [lsearch -all -exact $register_kinds changed]] \
  $cone_gates [llength [dict get $patch cells]] [llength [dict get $patch flops]]]
close $handle
puts [exec cat $report_dir/spares_used.txt]

# REGISTER NAMES
# A spare flop taken into use takes the name of the register that it holds, because the sign-off's comparison
# with the RTL pairs registers by name: under the spares' names it left the trial's accumulator and result
# registers unmatched (run eco1), and with these names it passed
set handle [open $work_dir/renamed.txt w]
dict for {name chosen} $choice {
  if {![string match flop:* [dict get $items $name kind]]} continue
  set inst [lindex $chosen 0]
  set spare [$inst getName]
  if {![$inst rename $name]} {
    error "spare flop $spare cannot take the name $name"
  }
  puts $handle "$spare $name"
  puts "$spare is named $name"
  set used [dict remove $used $spare]
  dict set used $name 1
}
close $handle

if {$connect_only} {
  set handle [open $report_dir/nets_touched.txt w]
  foreach net $touched {
    puts $handle "[$net getName] [net_pins $net]"
  }
  close $handle
  write_db $eco_dir/connected.odb
  puts "connections only: $eco_dir/connected.odb in [expr {[clock seconds] - $started}] s"
  exit
}

# SCRATCH ROUTING
# The touched nets lose their wires here and get new ones from a scratch session, which holds every other
# net's wires as they are. A held net that the router marks against a touched one (a short at a spare's pin,
# say) loses its wire too, and the round is run again, at most three times.
set route_started [clock seconds]
set route_round 0
while 1 {
  incr route_round
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set handle [open $work_dir/touched_nets.txt w]
  foreach net $touched {
    puts $handle [$net getName]
  }
  close $handle
  write_def $work_dir/connected.def
  foreach file {touched_wires.txt route_summary.txt route_drc.rpt antenna.rpt} {
    file delete $work_dir/$file
  }
  set ::env(ECO_WORK) $work_dir
  exec openroad -python -no_init -no_splash -exit flow/eco_spares_route.py >@ stdout 2>@ stderr
  set summary [dict create]
  foreach file {touched_wires.txt route_summary.txt} {
    if {![file exists $work_dir/$file]} {
      error "scratch routing wrote no $file"
    }
  }
  set handle [open $work_dir/route_summary.txt]
  foreach line [split [string trim [read $handle]] \n] {
    dict set summary {*}$line
  }
  close $handle
  foreach key {held_nets held_shapes routed_nets markers antenna_nets} {
    if {![dict exists $summary $key] || ![string is integer -strict [dict get $summary $key]]} {
      error "route_summary.txt has no count $key"
    }
  }
  if {[dict get $summary markers] == 0 || $route_round == 3} break

  set handle [open $work_dir/route_drc.rpt]
  set report [read $handle]
  close $handle
  file copy -force $work_dir/route_drc.rpt $work_dir/route_drc_round$route_round.rpt
  set marked {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || $net in $touched || $net in $marked || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend marked $net
  }
  if {![llength $marked]} break
  puts "scratch routing round $route_round: [dict get $summary markers] markers, rerouting also\
    [join [lmap net $marked {$net getName}] {, }]"
  lappend touched {*}$marked
}
set route_seconds [expr {[clock seconds] - $route_started}]

# NEW WIRES
# Each touched net's wire is encoded again op by op, and its shapes must then equal the scratch session's
proc wire_geometry {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

proc layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return $layer
}

set rebuilt 0
set handle [open $work_dir/touched_wires.txt]
while {[gets $handle line] >= 0} {
  set fields [split $line]
  set values [lrange $fields 1 end]
  switch [lindex $fields 0] {
    net {
      set net [$block findNet [lindex $values 0]]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "routed net [lindex $values 0] is not a touched net of this database"
      }
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      set ids [dict create]
      set shapes {}
    }
    path {
      $encoder newPath [layer [lindex $values 0]] [lindex $values 1]
    }
    junction {
      $encoder newPath [dict get $ids [lindex $values 0]] [lindex $values 2]
    }
    short {
      $encoder newPathShort [dict get $ids [lindex $values 0]] [layer [lindex $values 1]] [lindex $values 2]
    }
    vwire {
      $encoder newPathVirtualWire [dict get $ids [lindex $values 0]] [layer [lindex $values 1]] [lindex $values 2]
    }
    point {
      dict set ids [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 end]]
    }
    techvia {
      set via [$tech findVia [lindex $values 1]]
      if {$via eq "NULL"} {
        error "no technology via [lindex $values 1]"
      }
      dict set ids [lindex $values 0] [$encoder addTechVia $via]
    }
    via {
      set via [$block findVia [lindex $values 1]]
      if {$via eq "NULL"} {
        error "the scratch session made via [lindex $values 1], which this database lacks"
      }
      dict set ids [lindex $values 0] [$encoder addVia $via]
    }
    rect {
      $encoder addRect {*}$values
    }
    iterm {
      $encoder addITerm [find_iterm [join $values /]]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $values 0]]
    }
    shape {
      lappend shapes $values
    }
    end {
      $encoder end
      if {[wire_geometry $net] ne [lsort -unique $shapes]} {
        error "net [$net getName] has other shapes than the scratch session routed"
      }
      incr rebuilt
    }
    default {
      error "touched_wires.txt: unparsed line: $line"
    }
  }
}
close $handle
set unrouted {}
foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "touched nets without wire: [join $unrouted {, }]"
}
puts "$rebuilt nets rebuilt from the scratch route in $route_seconds s: [dict get $summary markers] markers, [dict get $summary antenna_nets] nets over antenna ratios"

# DATABASE AND VIEWS
set fill_cells [lmap master $fill_masters {string cat $master}]
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $eco_dir/final_pg.v
set handle [open $work_dir/patch_pins.txt w]
foreach name [dict keys $used] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      puts $handle $name/[[$iterm getMTerm] getName]
    }
  }
}
foreach pin [dict keys $rewired] {
  puts $handle $pin
}
close $handle
set handle [open $report_dir/nets_rerouted.txt w]
foreach net $touched {
  set length 0
  set layers {}
  foreach shape [wire_geometry $net] {
    if {[llength $shape] == 5} {
      lassign $shape layer x0 y0 x1 y1
      incr length [expr {abs(($x1 - $x0) - ($y1 - $y0))}]
      lappend layers $layer
    }
  }
  puts $handle [format "%-48s %3d pins %8.2f um on %s" [$net getName] [llength [net_pins $net]] \
    [expr {double($length) / $dbu}] [join [lsort -unique $layers] ,]]
}
close $handle
set steps [list route $route_seconds]

# EXTRACTION
# The patched database is extracted whole, and its touched nets' parasitics replace theirs in the base's SPEF.
# OpenSTA drops a corner's parasitics when it reads a second SPEF, so the two are merged into one file.
set step_started [clock seconds]
# Without BASE_SPEF, the base's hand-off extraction, else the flow's own of the routed ECO stage, whose nets the
# fill leaves as they are
set base_dir [file dirname $::env(BASE_DB)]
set base_spef ""
foreach candidate [list [expr {[info exists ::env(BASE_SPEF)] ? $::env(BASE_SPEF) : ""}] \
    $base_dir/handoff/waiuku_icp_SS.spef $base_dir/route_eco.spef] {
  if {$candidate ne "" && [file exists $candidate]} {
    set base_spef $candidate
    break
  }
}
if {[info exists ::env(BASE_SPEF)] && $base_spef ne $::env(BASE_SPEF)} {
  error "no base SPEF $::env(BASE_SPEF)"
}
if {$base_spef eq ""} {
  error "no base SPEF beside [file tail $::env(BASE_DB)] (handoff/waiuku_icp_SS.spef, route_eco.spef): set BASE_SPEF"
}
puts "base parasitics: $base_spef"

exec env DATABASE=$eco_dir/final.odb SPEF=$work_dir/patched.spef openroad -no_init -no_splash -exit flow/extract.tcl \
  >@ stdout 2>@ stderr
if {![file exists $work_dir/patched.spef]} {
  error "extraction wrote no $work_dir/patched.spef"
}
set handle [open $work_dir/routed_nets.txt w]
foreach net $touched {
  if {[llength [net_pins $net]] > 1} {
    puts $handle [$net getName]
  }
}
close $handle
exec python3 flow/eco_spef_merge.py $base_spef $work_dir/patched.spef $work_dir/touched_nets.txt \
  $work_dir/routed_nets.txt $work_dir/merged.spef >@ stdout 2>@ stderr
lappend steps extraction [expr {[clock seconds] - $step_started}]

# TIMING
set step_started [clock seconds]
if {![info exists ::env(RTL_FILES)]} {
  set handle [open design.json]
  set ::env(RTL_FILES) [dict get [json::json2dict [read $handle]] files]
  close $handle
}
# The repair margins of the routed ECO, unless a trial sets its own
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $eco_setup_margin}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]
set timing {}
set hold_endpoints [dict create]
foreach mode [dict keys $sdc_modes] {
  set report $report_dir/timing_$mode.txt
  file delete $report
  exec env MODE=$mode DATABASE=$eco_dir/final.odb SPEF=$work_dir/merged.spef HOLD_MARGIN=$hold_margin \
    PATCH_PINS=$work_dir/patch_pins.txt TIMING_REPORT=$report \
    openroad -no_init -no_splash -exit flow/eco_spares_timing.tcl >@ stdout 2>@ stderr
  if {![file exists $report]} {
    error "timing of mode $mode wrote no report"
  }
  set handle [open $report]
  foreach line [split [string trim [read $handle]] \n] {
    if {[regexp {^(\S+) (setup|hold) (SS|FF) patch (\S+)} $line -> - check - slack]} {
      if {$slack ne "none" && ![string is double -strict $slack]} {
        error "timing report of $mode: unparsed line: $line"
      }
      lappend timing [list $mode $check $slack $line]
    } elseif {[regexp {^(\S+) hold_endpoint (\S+) (\S+)$} $line -> - pin slack]} {
      dict set hold_endpoints $pin $slack
    } elseif {![regexp {^\S+ design setup} $line]} {
      error "timing report of $mode: unparsed line: $line"
    }
  }
  close $handle
}
if {[llength $timing] != 2 * [dict size $sdc_modes]} {
  error "timing reports give [llength $timing] patch slacks, not [expr {2 * [dict size $sdc_modes]}]"
}
lappend steps timing [expr {[clock seconds] - $step_started}]

# GDS
# The layer technology is written beside the DEF, since the stream takes its LEF paths relative to the DEF's
# folder and drops vias without an error when they are not found
set step_started [clock seconds]
set gds_cells [lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $eco_dir/klayout.lyt --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $eco_dir \
  --use-relative-paths >@ stdout 2>@ stderr
file delete $eco_dir/final.gds
file delete $work_dir/gds.log
set streamed [expr {![catch {exec env GDS_ALLOW_EMPTY=$gds_allow_empty klayout -zz -rd design_name=$design_top \
  -rd in_def=$eco_dir/final.def -rd in_files=$gds_cells -rd seal_file= -rd out_file=$eco_dir/final.gds \
  -rd tech_file=$eco_dir/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >& $work_dir/gds.log} message]}]
if {!$streamed && ![file exists $work_dir/gds.log]} {
  error "GDS merge did not run: $message"
}
set handle [open $work_dir/gds.log]
set gds_log [read $handle]
close $handle
if {!$streamed || ![file exists $eco_dir/final.gds] || [regexp -line {^\[ERROR\]} $gds_log]} {
  error "GDS merge failed, see $work_dir/gds.log"
}
set gds_warnings [lsearch -all -inline -regexp [split $gds_log \n] {(?i)warn}]
lappend steps gds [expr {[clock seconds] - $step_started}]

# LAYERS
set step_started [clock seconds]
set layers_ok [expr {![catch {exec python3 flow/eco_def_compare.py $::env(BASE_DEF) $eco_dir/final.def $tech_lef \
  $work_dir/touched_nets.txt $report_dir/layers_changed.txt $work_dir/renamed.txt >@ stdout 2>@ stderr}]}]
if {![file exists $report_dir/layers_changed.txt]} {
  error "the DEF comparison wrote no report"
}
lappend steps layers [expr {[clock seconds] - $step_started}]

# SUMMARY
set handle [open $report_dir/eco_summary.txt w]
puts $handle "patch [file tail $::env(PATCH)] on [file tail $::env(BASE_DB)]"
if {[info exists ::env(ECO_REPAIR_ROUND)]} {
  puts $handle "hold repair round $::env(ECO_REPAIR_ROUND), earlier rounds' reports in reports_round*"
}
puts $handle "spares used [dict size $choice], inverters for constants [llength $const_spares], base pins rewired [dict size $rewired]"
puts $handle "nets rerouted [llength $touched], held as obstacles [dict get $summary held_nets] ([dict get $summary held_shapes] shapes)"
puts $handle "detailed routing markers [dict get $summary markers], nets over antenna ratios [dict get $summary antenna_nets]"
foreach entry $timing {
  puts $handle [lindex $entry 3]
}
puts $handle "GDS warnings [llength $gds_warnings][expr {[llength $gds_warnings] ? ": [join $gds_warnings {; }]" : ""}]"
puts $handle "layers: [expr {$layers_ok ? "only touched nets changed, no component changed" : "see layers_changed.txt: an untouched net or a component changed"}]"
puts $handle "run time [expr {[clock seconds] - $started}] s ([join [lmap {step seconds} $steps {string cat $step " " $seconds " s"}] {, }])"
close $handle
puts [exec cat $report_dir/layers_changed.txt]
puts [exec cat $report_dir/eco_summary.txt]

# VERDICT
# Outputs and reports stand for inspection; a stage that fails any check ends in an error
set failures {}
if {[dict get $summary markers]} {
  lappend failures "[dict get $summary markers] detailed routing markers"
}
if {[dict get $summary antenna_nets]} {
  lappend failures "[dict get $summary antenna_nets] nets over antenna ratios"
}
if {!$layers_ok} {
  lappend failures "wires of untouched nets or components changed"
}
set setup_failures {}
foreach entry $timing {
  lassign $entry mode check slack
  set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
  if {$slack ne "none" && $slack < $margin} {
    if {$check eq "setup"} {
      lappend setup_failures "$mode setup slack $slack ps on the patch"
    }
    lappend failures "$mode $check slack $slack ps on the patch (margin $margin ps)"
  }
}
if {![llength $failures]} {
  puts "metal-only ECO clean in [expr {[clock seconds] - $started}] s"
  exit
}
set round [expr {[info exists ::env(ECO_REPAIR_ROUND)] ? $::env(ECO_REPAIR_ROUND) : 0}]
set spare_repair_rounds 3
if {[llength $setup_failures] || ![dict size $hold_endpoints] || [llength $failures] > [llength [lsearch -all $failures "* hold slack *"]] ||
    $round >= $spare_repair_rounds} {
  error "metal-only ECO not clean: [join $failures {; }]. Hold is repaired here with spare buffers ($round rounds run);\
    setup needs a pin swap or a spare buffer by hand, and a fix beyond spares and metal needs a base-layer change"
}

# HOLD REPAIR
# Each endpoint under the margin gets a spare buffer ahead of it, in a patch written anew, and the stage runs
# again from the base with it. The round's reports are kept beside it.
proc ref_json {ref} {
  set kind [ref_kind $ref]
  set value [dict get $ref $kind]
  return [json::write object $kind [expr {$kind eq "const" ? $value : [json::write string $value]}]]
}
proc pins_json {pins} {
  set fields {}
  dict for {pin ref} $pins {
    lappend fields $pin [ref_json $ref]
  }
  return [json::write object {*}$fields]
}
set spare_items [dict create]
dict for {name chosen} $choice {
  dict set spare_items [[lindex $chosen 0] getName] $name
}
set repaired $patch
set count 0
dict for {pin slack} $hold_endpoints {
  regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
  set net_name eco_hold_r[expr {$round + 1}]_$count
  set buffer [list name eco_hold_r[expr {$round + 1}]_$count type BUFx2 pins [list A {} Y [list new $net_name]]]
  if {[dict exists $spare_items $inst_name]} {
    set item [dict get $spare_items $inst_name]
    set found 0
    foreach key {cells flops} {
      set entries [dict get $repaired $key]
      for {set index 0} {$index < [llength $entries]} {incr index} {
        set entry [lindex $entries $index]
        if {[dict get $entry name] eq $item} {
          dict set buffer pins A [dict get $entry pins $pin_name]
          dict set entry pins $pin_name [list new $net_name]
          lset entries $index $entry
          dict set repaired $key $entries
          set found 1
        }
      }
    }
    if {!$found} {
      error "hold endpoint $pin: no patch item for spare $inst_name"
    }
  } else {
    set entries [dict get $repaired rewire]
    set index [lsearch -exact [lmap entry $entries {
      set iterm [find_iterm [dict get $entry inst]/[dict get $entry pin]]
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }] $pin]
    if {$index >= 0} {
      set entry [lindex $entries $index]
      dict set buffer pins A [dict get $entry net]
      dict set entry net [list new $net_name]
      lset entries $index $entry
    } else {
      dict set buffer pins A [list pin $pin]
      lappend entries [list inst $inst_name pin $pin_name net [list new $net_name]]
    }
    dict set repaired rewire $entries
  }
  dict lappend repaired cells $buffer
  puts "hold repair: spare buffer ahead of $pin ($slack ps)"
  incr count
}
set cells_json [lmap cell [dict get $repaired cells] {json::write object name [json::write string [dict get $cell name]] \
  type [json::write string [dict get $cell type]] pins [pins_json [dict get $cell pins]]}]
set flops_json [lmap flop [dict get $repaired flops] {json::write object name [json::write string [dict get $flop name]] \
  clock [json::write string [dict get $flop clock]] pins [pins_json [dict get $flop pins]]}]
set rewire_json [lmap entry [dict get $repaired rewire] {json::write object inst [json::write string [dict get $entry inst]] \
  pin [json::write string [dict get $entry pin]] net [ref_json [dict get $entry net]]}]
set registers_json [lmap register [dict get $repaired registers] {json::write object {*}[concat {*}[lmap {key value} $register {
  list $key [expr {[string is integer -strict $value] ? $value : [json::write string $value]}]}]]}]
set repair_patch $eco_dir/patch_repair[expr {$round + 1}].json
set handle [open $repair_patch w]
puts $handle [json::write object cells [json::write array {*}$cells_json] flops [json::write array {*}$flops_json] \
  rewire [json::write array {*}$rewire_json] registers [json::write array {*}$registers_json]]
close $handle
file delete -force $eco_dir/reports_round$round
file rename $report_dir $eco_dir/reports_round$round
puts "hold repair round [expr {$round + 1}]: $count spare buffers, [file tail $repair_patch]"
# ECO_STARTED carries the first round's start, so that the last round reports the whole run time
exec env PATCH=$repair_patch ECO_REPAIR_ROUND=[expr {$round + 1}] ECO_STARTED=$started openroad -no_init -no_splash -exit flow/eco_spares.tcl \
  >@ stdout 2>@ stderr
