set synth_period_ps 1000
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
# The stock adder map (FAx1, HAxp5) is left out, since its ripple of full adders makes slow multipliers at
# this clock. Adders take the Sklansky carry map: as few carry levels as the Kogge-Stone map that releases 1.0
# and 1.1 used, with about half its prefix cells. In trial syntheses of the 1.1 RTL before release 1.2
# (scripts/area_units.py), cells came to 9,245 um2 with the Sklansky map in every unit that has adders,
# against 9,634 with Kogge-Stone and 9,217 with Yosys's own Brent-Kung map, whose carry chains are about
# twice as deep.
set synth_extra_map +/choices/sklansky.v
# Booth encoding acts only on multiply operators, and the RTL has none left: its multipliers are its own
# radix-4 Booth carry-save modules. A trial synthesis without it gave the same cells and area.
set synth_booth 1
set unit_depth 3
set unit_skip {clock_gate sync_2ff}
# Delay mapping with buffering and sizing. Against the &nf area flow it placed about 200 ps better on the
# worst core path, for a quarter more cells and a larger SLVT share.
# One mapping pass for area with delay sizing. The five-round delay script gave 23% more cells and
# worse slack after placement, because its SOP balancing duplicates logic that repair then buffers.
set abc_script "+&get -n;&st;&dch;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
# Synthesis maps to LVT and RVT only, and SLVT is left to timing repair, so its share stays under 35%
set synth_vt_flavours {L R}
# Arrays that memory inference widens: module, array, its elements, element width, word width. The accumulator's four 7-bit
# select copies come out as two 14-bit words.
set synth_widened_arrays {
  mac_accumulator$waiuku_icp.u_core.u_accumulate.u_accumulator total_at_low 4 7 14
}
