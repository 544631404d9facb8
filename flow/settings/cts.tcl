# CLK_CORE TREE
# Eight tap points in each band, each over a core width of 38.6 um. A tap point holds as many tap buffers as
# it needs for at most tap_fanout branch buffers each, and a branch buffer drives at most branch_fanout
# leaf drivers within branch_diameter um. A single tap with 18 branches was 23 ps late (run t1).
set tap_columns 8
set tap_fanout 8
set branch_fanout 6
set branch_diameter 30.0
set channel_min_width 8.0
# Tap and branch buffers drive under 40 fF, where BUFx12f is within 1 ps of BUFx16f with the same input
# capacitance and 27% less internal power. The 218 branch buffers took 2.9 mW at the workload (run r15).
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L

# CLK_FAB AND CLK_NOC TREES
# LVT buffers only, as for the flops
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_estimate_layer M5
# Hold repair in the tree stage and in the shift-mode session estimates clock wires on M7. The routed trunks
# run on M6 and M7 under a double-width rule, and on run r24's tree the M5 estimate put the mean register
# arrival at FF above extraction by 23 ps on clk_core, 67 ps on clk_noc and 13 ps on clk_fab; the M7
# estimate by -0.6, 17 and 1.6 ps (M6: 5.5, 26 and 5). The derates scale with the arrival, so the M5 estimate
# asked for hold buffers that extraction did not need: the input ports' worst paths held 22.5 ps of hold slack
# on average at sign-off. The repair on extracted wires after routing mends any hold miss that remains.
set hold_clock_estimate_layer M7
set sink_cluster_size 24
set sink_cluster_diameter 40
set macro_clock_pin clk
set trunk_layers {M6 M7}

# REPAIR AFTER THE TREE
set setup_margin 10
# Hold margin of the tree stage's repair on estimated wires. The repair after global routing (6 ps) and the one
# on extracted wires (4 ps) follow it. At run r24's sign-off (FF, func), 461 of the 468 input-port endpoints
# behind hold buffers held 11 ps of hold slack or more, one BUFx2 at FF or more, and 293 of them 22 ps or
# more, after a repair here at 8 ps; 4 ps, the margin on extracted wires, leaves the rest to the later repairs.
set hold_margin 4
set hold_buffer_percent 15
set shift_hold_buffer_percent 5

# PORT REGISTERS
# Each interface is the set of ports whose first or last register is balanced against the interface mean
set port_interfaces {
  pt      {in {pt_valid pt_data*}        out {pt_ready}}
  fill    {in {fill_valid fill_data*}    out {fill_ready}}
  res     {in {res_ready}                out {res_valid res_data*}}
  noc_in  {in {noc_flit_in* noc_credit_in*} out {}}
  noc_out {in {}                         out {noc_flit_out* noc_credit_out*}}
}
set port_spread_limit 30

# LATENCY BALANCE
# Sinks are delayed into a window below the latest sink. The window leaves room under the skew limit for the
# difference between placement estimates and extracted wires. Balancing every branch at SS by delay buffers
# left up to 145 ps of skew at FF, where wires count for more than cells, and over 16,000 hold buffers
# (run r06). The stock tree is therefore kept, and only the branches that hold port registers are delayed
# into the window below the latest port register.
set balance_scope ports
set balance_rounds 8
set balance_window 45.0
set balance_port_window 20.0
# The rest of the tree keeps its own balance, but a point whose earliest sink lies more than the tail window
# below the latest sink is delayed towards it. Skew at sign-off is judged on late arrival at SS, which on run
# r28's tree was 79.1 ps against the 80 ps limit, set by a few early leaves (10 sinks below 272 ps, the latest
# 339.3 ps); its clock stage estimated 77.7 ps. The window leaves about 15 ps for the late derate and extraction.
set balance_tail_window 62.0
set balance_overshoot 3.0
set balance_gate_buffer BUFx2_ASAP7_75t_L
set balance_leaf_buffer BUFx8_ASAP7_75t_L

# CLOCK SLEW
# The sign-off limit is 60 ps at TT, about 75 ps at SS
set clock_slew_limit 62.0
set clock_upsize {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  {} {}
}
