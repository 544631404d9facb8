# FANOUT TREE
# A static test input under case analysis gets no repair, so its net is split here by hand. The loads are cut
# into groups of at most `fanout` by position, columns first, and each group gets a buffer at its centre.
# The buffers' inputs are then grouped the same way, level by level, until the port drives few enough, and
# a root buffer beside the port drives the top level.
proc buffer_fanout_tree {port_name buffer fanout root_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port_name] getNet]
  set level 0
  set inserted 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [$box xCenter] [$box yCenter]]
      }
    }
    if {[llength $loads] <= $fanout} break
    incr level
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set columns [expr {max(1, int(round(sqrt($groups * 2.0))))}]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    set loads [lsort -integer -index 1 $loads]
    set index 0
    for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
      set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $fanout} {
        set group [lrange $column $first [expr {$first + $fanout - 1}]]
        set x 0.0
        set y 0.0
        set pins {}
        foreach load $group {
          lassign $load iterm load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
          lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set count [llength $group]
        insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
          -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
          -buffer_name ${port_name}_buffer_${level}_[incr index] -net_name ${port_name}_${level}_$index
        incr inserted
      }
    }
  }

  if {!$level} {
    puts "$port_name: [llength $loads] loads, no tree"
    return
  }

  # ROOT BUFFER
  # The port drives one strong buffer beside its pin, and that buffer drives the top level across the die.
  # Driven from the port alone, the top level of scan_en saw 1.28 ns of slew at SS in run r07.
  set pin_box [[$block findBTerm $port_name] getBBox]
  set core_box [$block getCoreArea]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $root_buffer -net [$net getName] -load_pins $pins \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$core_box yMin] / double($dbu) + 0.5}]] \
    -buffer_name ${port_name}_buffer_root -net_name ${port_name}_root
  puts "$port_name: [incr inserted] buffers in $level levels and a root buffer beside the port"
}
