read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} || [llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
puts "removed from the netlist: $physical"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
