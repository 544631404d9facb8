# FANOUT TREE
# A static test input under case analysis gets no repair, so its net is split here by hand. The loads are cut
# into groups of at most `fanout` by position, columns first, and each group gets a buffer at its centre.
# The buffers' inputs are then grouped the same way, level by level, until the port drives few enough.
proc buffer_fanout_tree {port_name buffer fanout} {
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
  puts "$port_name: $inserted buffers in $level levels"
}
