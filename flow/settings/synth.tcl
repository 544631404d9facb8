set synth_period_ps 1000
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
# The stock adder map (FAx1, HAxp5) is left out, since its ripple of full adders makes slow multipliers at
# this clock. Adders take the Kogge-Stone carry map instead, and multipliers Booth encoding.
set synth_extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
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
