Area record of release 1.2
==========================

This record compares release 1.1 with release 1.2 by unit and cell class,
by power part and by the timing, clock and drop figures.

- **1.1** is run r24, ``make signoff`` of commit a38c39e (release 1.1,
  ``r24_release.rst``). Its synthesis statistics by unit come from the same
  synthesis made again, with release 1.1's script plus the line that writes
  the hierarchical statistics: it gave the same cell counts by type as r24's
  ``synth_stat.txt``.
- **1.2** is run r26, ``make signoff`` on 8 threads from a clean clone
  (``r26_release.rst``, which also says how the clone moved from e9044f5 to
  b832d94 before the ECO stage).

Areas are the cells' LEF sizes, as the floorplan and the sign-off count
them. Made by ``scripts/area_units.py``::

   python3 scripts/area_units.py --run "1.1 (r24)=R24_SYNTH/reports" --run "1.2 (r26)=R26/build/flow/reports" \
     --final "1.1 (r24)=R24/build/flow/final.v,11621.73" --final "1.2 (r26)=R26/build/flow/final.v,11171.40"

and by ``scripts/power_parts.py`` for the power.

Goals and the starting utilization
----------------------------------

================================ ========= =============== ===============
Figure                           Limit     1.1 (r24)       1.2 (r26)
================================ ========= =============== ===============
starting utilization (own check) 0.48 +/-  0.488 (fail)    0.480 (pass)
                                 0.005
``cell_area_um2``                11,300    11,621.7        11,171.4
``power_mw``                     72.0      63.015          62.435
``power_mw - macro_power_mw``    22.2      21.826          21.246
synthesized cells                (record)  67,387          63,741
cells at sign-off                (report)  77,810          73,624
================================ ========= =============== ===============

The starting utilization is the floorplan database's cells, taps and macros
over the core: (10,055.5 + 201.3 + 12,640.3) / 47,703.4 um2 = 0.480 for
1.2, against (10,451.4 + 201.3 + 12,640.3) / 47,703.4 = 0.488 for 1.1. The
sign-off's ``goals`` check passed 7 of 7 items on r26, ``cell_area_um2``
among them.

Area by unit at synthesis
-------------------------

"in multipliers" is the area of the RTL's ``carry_save_multiplier``
instances inside the unit. The scan twins' row is the floorplan's swap of
every flop for its scan flop of the same drive; with it, the total is the
floorplan report's cell area, which the script checks.

.. code-block:: text

   ==================================  ===============  =============  ========================  ===============  =============  ========================
   unit                                1.1 (r24) cells  1.1 (r24) um2  1.1 (r24) in multipliers  1.2 (r26) cells  1.2 (r26) um2  1.2 (r26) in multipliers
   ==================================  ===============  =============  ========================  ===============  =============  ========================
   (added after flattening)                         68            4.9                       0.0               68            4.9                       0.0
   (top level)                                       6            0.9                       0.0                6            0.9                       0.0
   u_bus                                            72            9.6                       0.0               72            9.6                       0.0
   u_core.u_accumulate.u_accumulator             18233         2576.5                     803.8            17228         2471.0                     803.8
   u_core.u_accumulate.u_interpolator             8784         1211.1                     602.7             8004         1131.4                     602.7
   u_core.u_accumulate.u_jacobian                11686         1541.0                     800.9            10734         1423.2                     800.9
   u_core.u_accumulate.u_result                    714          100.1                       0.0              679           96.6                       0.0
   u_core.u_fetch                                    3            0.3                       0.0                3            0.3                       0.0
   u_core.u_fetch.u_bank0                          285           33.0                       0.0              285           33.0                       0.0
   u_core.u_fetch.u_bank1                          285           33.0                       0.0              285           33.0                       0.0
   u_core.u_fetch.u_bank2                          285           33.0                       0.0              285           33.0                       0.0
   u_core.u_fetch.u_bank3                          285           33.0                       0.0              285           33.0                       0.0
   u_core.u_fetch.u_bank4                          285           33.0                       0.0              285           33.0                       0.0
   u_core.u_fetch.u_bank5                          285           33.0                       0.0              285           33.0                       0.0
   u_core.u_fetch.u_bank6                          285           33.0                       0.0              285           33.0                       0.0
   u_core.u_fetch.u_bank7                          285           33.0                       0.0              285           33.0                       0.0
   u_core.u_fetch.u_buffer                        2850          633.6                       0.0             2850          633.6                       0.0
   u_core.u_fetch.u_dir0                             1            0.3                       0.0                1            0.3                       0.0
   u_core.u_fetch.u_dir1                             1            0.3                       0.0                1            0.3                       0.0
   u_core.u_fetch.u_fill                           384           58.3                       0.0              384           58.4                       0.0
   u_core.u_fetch.u_gather                        1336          155.2                       0.0             1337          155.9                       0.0
   u_core.u_fetch.u_queue                          116           19.2                       0.0              116           19.2                       0.0
   u_core.u_fetch.u_resolve                        740          106.4                       0.0              740          107.6                       0.0
   u_core.u_fetch.u_table                         1990          360.4                       0.0             1997          361.4                       0.0
   u_core.u_fetch.u_walk                           703           85.5                       0.0              696           85.4                       0.0
   u_core.u_front                                  852          141.8                       0.0              852          141.8                       0.0
   u_core.u_front.u_input                          292           45.4                       0.0              292           45.4                       0.0
   u_core.u_front.u_transform                     9964         1366.6                     790.4             9159         1280.7                     790.4
   u_ctrl                                          116           15.5                       0.0              116           15.5                       0.0
   u_fab_to_core                                  2197          354.3                       0.0             2197          354.3                       0.0
   u_noc                                          1168          195.8                       0.0             1168          195.8                       0.0
   u_registers                                    2264          305.8                       0.0             2216          298.9                       0.0
   u_reset_core                                     11            1.4                       0.0               11            1.4                       0.0
   u_reset_fab                                      11            1.4                       0.0               11            1.4                       0.0
   u_status                                        545           77.9                       0.0              523           78.5                       0.0
   synthesized cells                             67387         9633.5                    2997.8            63741         9237.6                    2997.8
   scan twins' extra area                        11220          817.9                                      11220          817.9                          
   floorplan cells                               67387        10451.4          (report 10451.4)            63741        10055.5          (report 10055.5)
   ==================================  ===============  =============  ========================  ===============  =============  ========================

1.1 to 1.2: 3,646 cells and 395.9 um2 fewer, nearly all from the carry map
of the adders (Sklansky for Kogge-Stone): accumulator -105.5 um2, residual and
Jacobian -117.8, pose transform -85.9, interpolator -79.7, result -3.5,
registers -6.9. The multipliers did not change. 1.0 to 1.1 (the same
script on release 1.0's synthesis): +1,537 cells, of which +1,636 in the
accumulator, whose 28 totals are held in place since 1.1.

By cell class at synthesis
--------------------------

Classes are by cell type, since mapping keeps no origin of a gate: "sum and
carry-save" is XOR, XNOR and majority cells wherever they come from, and an
adder's carry-prefix gates (AO21, AND2 and the like) fall in "other logic".

.. code-block:: text

   ==================  ===============  =============  ===============  =============
   class               1.1 (r24) cells  1.1 (r24) um2  1.2 (r26) cells  1.2 (r26) um2
   ==================  ===============  =============  ===============  =============
   flops                         11220         3271.8            11220         3271.8
   clock gates                     120           31.5              120           31.5
   buffers                        3897          332.6             3866          331.0
   inverters                      7382          325.1             7366          324.3
   sum and carry-save            16940         2684.5            17104         2704.1
   ties                              2            0.1                2            0.1
   other logic                   27826         2987.9            24063         2574.9
   ==================  ===============  =============  ===============  =============

The saving lies in "other logic" (-413.0 um2), where the prefix gates are.

1.2's area by unit and class:

.. code-block:: text

   ==================================  =====  ===========  =======  =========  ==================  ====  ===========
   unit                                flops  clock gates  buffers  inverters  sum and carry-save  ties  other logic
   ==================================  =====  ===========  =======  =========  ==================  ====  ===========
   u_core.u_accumulate.u_accumulator   788.8          2.6    105.7       36.2               702.0   0.0        835.6
   u_core.u_accumulate.u_jacobian      232.7          1.3     53.3       38.7               649.5   0.0        447.8
   u_core.u_front.u_transform          191.6          1.6     37.8       31.0               719.2   0.0        299.5
   u_core.u_accumulate.u_interpolator  256.9          1.8     23.9       45.0               577.9   0.0        225.9
   u_core.u_fetch.u_buffer             479.1          3.4     15.5       11.0                 0.7   0.0        124.0
   u_core.u_fetch.u_table              211.1          4.2     10.4        6.5                33.2   0.0         96.0
   u_fab_to_core                       289.3          1.0      2.9       43.3                 0.0   0.0         17.8
   u_registers                         150.2          5.0     11.7       22.4                 2.4   0.0        107.3
   u_noc                               170.3          0.0      0.0       25.5                 0.0   0.0          0.0
   u_core.u_fetch.u_gather              23.9          0.3     30.4        7.7                 0.5   0.0         93.2
   u_core.u_front                      121.6          0.3      0.2       18.3                 0.0   0.0          1.4
   u_core.u_fetch.u_resolve             52.8          0.8      4.5        3.1                 4.6   0.0         41.8
   u_core.u_accumulate.u_result         50.2          0.5      4.4        4.2                 0.0   0.0         37.3
   u_core.u_fetch.u_walk                29.7          0.3      4.2        3.9                12.0   0.0         35.3
   u_status                             46.7          0.5      1.8        5.3                 0.0   0.0         24.2
   u_core.u_fetch.u_fill                41.4          0.3      1.0        6.3                 0.5   0.0          8.9
   u_core.u_front.u_input               30.3          0.5      1.3        2.4                 0.0   0.0         10.8
   u_core.u_fetch.u_bank7                9.3          0.8      2.1        1.0                 0.0   0.0         19.8
   u_core.u_fetch.u_bank6                9.3          0.8      2.1        1.0                 0.0   0.0         19.8
   u_core.u_fetch.u_bank5                9.3          0.8      2.1        1.0                 0.0   0.0         19.8
   u_core.u_fetch.u_bank4                9.3          0.8      2.1        1.0                 0.0   0.0         19.8
   u_core.u_fetch.u_bank3                9.3          0.8      2.1        1.0                 0.0   0.0         19.8
   u_core.u_fetch.u_bank2                9.3          0.8      2.1        1.0                 0.0   0.0         19.8
   u_core.u_fetch.u_bank1                9.3          0.8      2.1        1.0                 0.0   0.0         19.8
   u_core.u_fetch.u_bank0                9.3          0.8      2.1        1.0                 0.0   0.0         19.8
   u_core.u_fetch.u_queue               16.0          0.3      0.1        2.4                 0.0   0.0          0.3
   u_ctrl                                7.3          0.0      0.3        1.3                 1.6   0.0          5.1
   u_bus                                 5.0          0.0      0.3        0.9                 0.0   0.0          3.4
   (added after flattening)              0.0          0.0      4.8        0.0                 0.0   0.1          0.0
   u_reset_fab                           0.9          0.0      0.0        0.2                 0.0   0.0          0.4
   u_reset_core                          0.9          0.0      0.0        0.2                 0.0   0.0          0.4
   (top level)                           0.6          0.0      0.0        0.1                 0.0   0.0          0.2
   u_core.u_fetch.u_dir1                 0.0          0.3      0.0        0.0                 0.0   0.0          0.0
   u_core.u_fetch.u_dir0                 0.0          0.3      0.0        0.0                 0.0   0.0          0.0
   u_core.u_fetch                        0.0          0.0      0.0        0.1                 0.0   0.0          0.2
   ==================================  =====  ===========  =======  =========  ==================  ====  ===========

By class at sign-off
--------------------

From the final netlists, by the instance names that the flow gives; fill
and tap cells are left out, as ``cell_area_um2`` leaves them, and each
column adds up to the run's ``cell_area_um2`` (the script checks it).

.. code-block:: text

   ========================================  ===============  =============  ===============  =============
   class                                     1.1 (r24) cells  1.1 (r24) um2  1.2 (r26) cells  1.2 (r26) um2
   ========================================  ===============  =============  ===============  =============
   placement buffers (place*)                           7822          696.1             7723          684.2
   hold buffers (hold*)                                 2576          187.8             2163          157.7
   clock gates                                          1031          288.0             1012          283.3
   clock tree buffers                                    473           98.1              504          100.9
   port buffers                                          986           71.9              986           71.9
   scan_en and test_mode trees                           664           92.2              664           92.4
   repair buffers and clones                             561           69.4              491           57.7
   scan flops                                          11220         4089.7            11220         4089.7
   other flops and latches                                 0            0.0                0            0.0
   ties                                                  329           14.4              328           14.3
   synthesized logic, buffers and inverters            52148         6014.2            48533         5619.3
   total                                               77810        11621.7            73624        11171.4
   ========================================  ===============  =============  ===============  =============

Of the 450.3 um2 taken out, 394.9 is synthesized logic, 30.1 hold buffers
(2,576 to 2,163), 11.9 placement buffers and 11.7 repair buffers.

Hold buffers by class and stage
-------------------------------

From the flow's class reports (``cts_hold_classes.txt``,
``shift_hold_classes.txt``, ``eco_func_hold_classes.txt`` and
``eco_shift_hold_classes.txt``), which count every hold buffer in the
database by the endpoint that its chain ends on; the global-route repair
has no class report, and its count is from ``logs/route.log``.

====================== ========= ========= ========= ========= ========= =========
Class                  1.1 tree  1.1 shift 1.1 final 1.2 tree  1.2 shift 1.2 final
====================== ========= ========= ========= ========= ========= =========
SRAM inputs            92        92        93        47        47        56
scan SI                358       372       377       139       147       237
input ports            1,618     1,660     1,687     1,438     1,486     1,532
register to register   348       354       419       247       253       338
total                  2,416     2,478     2,576     1,871     1,933     2,163
====================== ========= ========= ========= ========= ========= =========

The global-route repair added 44 in 1.1 and 194 in 1.2, and the repair on
extracted wires 54 and 36: the tree stage now repairs at 4 ps on clock
wires estimated on M7, and leaves more to the later stages, which time
on routed wires.

Input-port hold, read with OpenSTA on r24's hand-off (netlist, FF parasitics, func
SDC, one corner), mean over the 523
data input ports' worst hold paths: uncertainty 8.0 ps, library hold time
6.3 ps, and a clock gap of 18.4 ps between the reference register's early
arrival and the capture register's late one, against 17.6 ps of port,
input buffer and wire. The gap is 4.0 ps of derate on the clock path that
the two share (no common-path pessimism removal applies between a
reference pin's launch and the capture), 11.6 ps of derate on the paths
that they do not share, and 2.8 ps of nominal distance from the reference
register. Those parts are the constraints' and stay. The part that was a
modelling artefact is the tree stage's estimate: on r24, 461 of the 468
input-port endpoints behind hold buffers held 11 ps of hold slack or more
on those views and 293 of them 22 ps or more; on r26's hand-off, 425 of 469 hold 11 ps or
more and 17 hold 22 ps or more. Input-port hold buffers went from 1,687 to 1,532
(-9%), all hold buffers from 2,576 to 2,163 (-16%).

Power by part
-------------

``scripts/power_parts.py``, TT with the workload's activity, from each
run's ``power/instances.tsv`` and final netlist; both columns add up to the
run's ``power_mw`` (script lines ``PASS ... parts add up to 63.015 mW`` and
``to 62.435 mW``).

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10 10

   * - Part
     - Instances 1.1 (r24)
     - mW 1.1 (r24)
     - Instances 1.2 (r26)
     - mW 1.2 (r26)
     - Change mW
   * - SRAM fixed power
     - 10
     - 37.00
     - 10
     - 37.00
     - +0.00
   * - SRAM clock-pin internal power
     - 10
     - 2.90
     - 10
     - 2.90
     - +0.00
   * - SRAM data and address pins
     - 10
     - 0.00
     - 10
     - 0.00
     - +0.00
   * - SRAM leakage
     - 10
     - 1.29
     - 10
     - 1.29
     - +0.00
   * - Flops
     - 11,220
     - 4.61
     - 11,220
     - 4.61
     - -0.00
   * - Clock-tree buffers
     - 464
     - 4.40
     - 494
     - 4.42
     - +0.02
   * - Clock gates
     - 1,031
     - 1.15
     - 1,012
     - 1.15
     - -0.00
   * - Other buffers
     - 10,032
     - 4.39
     - 9,861
     - 4.36
     - -0.03
   * - Hold buffers
     - 2,576
     - 0.40
     - 2,163
     - 0.32
     - -0.09
   * - Other logic and inverters
     - 52,487
     - 6.88
     - 48,874
     - 6.39
     - -0.48
   * - Of which logic leakage
     - 77,810
     - 0.13
     - 73,624
     - 0.10
     - -0.03
   * - Total
     - 77,820
     - 63.02
     - 73,634
     - 62.44
     - -0.58

Timing, skew, insertion and drop
--------------------------------

=================================== ==================== ====================
Figure                              1.1 (r24)            1.2 (r26)
=================================== ==================== ====================
setup at SS, func (sign-off)        +30.0 ps             +21.5 ps
hold, worst mode and corner         +3.4 ps              +4.1 ps
clk_core skew at SS (figures        64.5 ps              62.2 ps
script, limit 80)
clk_core insertion at SS (figures   242.3 to 306.9 ps    250.7 to 312.8 ps
script, limit 350)
clock slew at TT (sign-off)         46.2 ps              44.7 ps
static IR drop, VDD / VSS           0.95% / 0.55%        1.07% / 0.52%
SLVT share                          6.0%                 3.2%
=================================== ==================== ====================

Worst paths per clock, func, from ``scripts/worst_paths.tcl`` on r26's
hand-off (setup at SS, hold at FF, one corner a session), slack in ps.
1.1's are in ``power_1_1.rst``.

.. code-block:: text

   setup clk_core  21.5  u_buffer.corner_point[131] -> u_interpolator.s1_x_sum[34], then held1_x_sum[34], s1_x_sum[33], held1_x_sum[33], s1_x_sum[32] (22.1 to 25.4)
   setup clk_fab  523.3  u_bus.access_word[0] -> ahb_hrdata[4], then access_word[3] -> ahb_hrdata[11], [10], [1], [3] (529.3 to 538.1)
   setup clk_noc  309.4  noc_flit_in[157] -> u_noc.flit_west[157], then bits 163, 129, 158, 130 (309.7 to 309.8)
   hold  clk_core   4.2  u_accumulator.g_block[2].block_total[1][3] -> g_block[1].block_total[1][2]/SI
   hold  clk_core   4.4  u_interpolator.held2_y_lerp[11] -> s2_y_lerp[11]
   hold  clk_core   4.4  u_accumulator.g_block[5].block_total[1][22] -> g_block[4].block_total[1][22]/SI
   hold  clk_core   4.5  u_fab_to_core.dir_read_result[34] -> u_dir1 SRAM wd_in[34]
   hold  clk_core   4.6  u_status.snapshot[6] -> u_status.fill_dropped[3]/SI
   hold  clk_fab    4.1  u_fab_to_core.commit_transfer[232] -> u_registers.commit_pose[243]/SI
   hold  clk_fab    4.9  u_fab_to_core.commit_transfer[109] -> commit_transfer[8]/SI
   hold  clk_fab    5.3  u_fab_to_core.directory_transfer[73] -> directory_request/SI
   hold  clk_fab    5.5  u_fab_to_core.commit_transfer[261] -> u_registers.commit_pose[261]/SI
   hold  clk_fab    5.5  u_registers.commit_pose[391] -> u_fab_to_core.commit_transfer[391]
   hold  clk_noc    6.1  noc_credit_in[3] -> u_noc.credit_east[3], then credit bits 1, 2, 0 (6.2 to 6.3)
   hold  clk_noc    7.6  u_noc.flit_west[46] -> flit_west[47]/SI

Setup moved from the pose transform's ``sum_y`` (1.1) to the interpolator's
first stage, from the read buffer's corner registers. SRAM gate enables
(``scripts/gate_enable_slack.tcl`` on r26's hand-off): setup at SS at least
+154.0 ps (bank 1, from the core reset copy; 1.1: +284.3 ps), hold at FF at
least +101.5 ps (DIR1, from the walk state; 1.1: +105.9 ps).
