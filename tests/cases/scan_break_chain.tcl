read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain 5
set position 100

# Follow a scan net to the SI pin it feeds, through port buffers
proc next_si {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set through ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        return $term
      }
      set output [[$term getInst] findITerm Y]
      if {[$term isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set through [$output getNet]
      }
    }
    if {$through eq ""} {
      break
    }
    set net $through
  }
  error "no SI pin after net [$net getName]"
}

# WALK THE CHAIN
set term [next_si [[$block findBTerm "scan_in\[$chain\]"] getNet]]
for {set flop 1} {$flop < $position} {incr flop} {
  set term [next_si [[[$term getInst] findITerm QN] getNet]]
}

# Tie the SI pin to scan_en, so the rest of the chain fills with a constant during shift
set inst [$term getInst]
$term disconnect
$term connect [[$block findBTerm scan_en] getNet]
puts "chain $chain: SI of flop $position ([$inst getName]) tied to scan_en"

write_db $::env(SCAN_BROKEN_DB)
