source flow/settings/common.tcl
read_db $::env(FIGURES_DB)
set db [ord::get_db]

# Every buffer, inverter and two-input gate but the dont_touch spares becomes SLVT, which takes the share well
# over 35%
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^((BUF|INV|NAND2|NOR2|AND2|OR2)[^_]*_ASAP7_75t)_(L|R)$} $name -> stem]} continue
  set master [$db findMaster ${stem}_SL]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(FIGURES_BROKEN_DB)
