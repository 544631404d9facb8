set place_density 0.62
set padding_sites 1
set padding_min_signal_pins 5

# CLOCK LEAVES
# A clock gate or an ungated leaf buffer drives at most leaf_size registers within leaf_diameter um. With 24,
# an ICGx4 took 65 ps to its registers at SS and a lightly loaded BUFx4 26 ps (run t1), which set the skew.
# The leaf buffer is the weakest that meets the slew limit, so that it comes close to a clock gate's delay.
set leaf_clock clk_core
set leaf_size 16
set leaf_diameter 20.0
set leaf_buffer BUFx2_ASAP7_75t_L
set sram_gate_offset 2.5

# TEST INPUT TREES
# scan_en reaches every scan flop and clock gate, over 11,000 pins
set test_tree_ports {scan_en test_mode}
set test_tree_buffer BUFx4_ASAP7_75t_R
set test_tree_fanout 24
# Upper levels: groups of at most 8 first-level buffers, and a repeater every 40 um of a longer hop, so that
# a hop on M2 or M3 stays well inside the slew limit of 0.32 ns at SS
set test_tree_upper_buffer BUFx12f_ASAP7_75t_R
set test_tree_upper_fanout 8
set test_tree_max_hop 40.0
set test_tree_root_buffer BUFx16f_ASAP7_75t_R

# SPARE CELLS
# Gates for control fixes of two to four inputs, with inverters, a buffer and an XOR, one strip a group. An XNOR is
# the XOR and a spare inverter.
# The planning radii stay 6 and 10 um under the limits of 30 and 60 um that the spare check holds the final
# database to, for the strip's half width, the sample step, legalization and later moves.
set spare_gates {
  INVx2_ASAP7_75t_L     2
  BUFx2_ASAP7_75t_L     1
  NAND2xp5_ASAP7_75t_L  1
  NOR2xp33_ASAP7_75t_L  1
  NAND3xp33_ASAP7_75t_L 1
  NOR3xp33_ASAP7_75t_L  1
  NAND4xp25_ASAP7_75t_L 1
  AOI21xp5_ASAP7_75t_L  1
  OAI21xp5_ASAP7_75t_L  1
  AOI22xp5_ASAP7_75t_L  1
  OAI22xp5_ASAP7_75t_L  1
  XOR2xp5_ASAP7_75t_L   1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flop_clocks {clk_core clk_fab clk_noc}
set spare_gate_radius 24.0
set spare_flop_radius 50.0
set spare_gate_limit 30.0
set spare_flop_limit 60.0
set spare_sample_step 1.0
