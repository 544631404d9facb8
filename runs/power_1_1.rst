Power record of release 1.1
===========================

This record compares release 1.0 with release 1.1 by the parts of the
power at the workload, and gives the timing, clock, drop and hold-buffer
figures of both.

- **1.0** is run r20: ``make signoff`` on 8 threads in a clean clone of
  commit f2fa1ea (release 1.0), with an empty build folder. It gave SIGNOFF
  PASS with the same figures as run r15, the release run of 1.0 (power
  89.985 mW, setup +38.9 ps, hold +4.4 ps, 76,521 cells at sign-off), so
  release 1.0 still builds from its commit. Run r15's build is no longer on
  this machine; r20 stands in for it here.
- **1.1** is run r24: ``make signoff`` on 8 threads in a clean clone of
  commit a38c39e, with an empty build folder, beside the locked limits
  (``r24_release.rst``). Its build is release 1.1's. The candidate run r19
  (commit 6b815b9, ``r19_release_candidate.rst``) is given where it
  differs, since the earlier version of this record was written from it.

Power is the sign-off's ``power`` check at TT, on the final netlist with
extracted wires, with the workload's activity. The SRAM figures rest on the
macros' typical-only Liberty and are estimates.

Goals
-----

================================ ========= =============== =============== ===============
Goal                             Limit     1.0 (r20)       1.1 (r24)       cand. (r19)
================================ ========= =============== =============== ===============
``power_mw``                     72.0      89.985          63.015          62.958
``power_mw - macro_power_mw``    22.2      24.725          21.826          21.769
================================ ========= =============== =============== ===============

The sign-off's ``goals`` check passed both on r24 (6 of 6 items; the
second goal is ``logic_power_mw``). The Liberty charges each SRAM clock
edge whether the macro is selected or not, so the SRAM part of the saving
(24.0 mW) is an upper bound for real macros (specification, Power).

Power by part
-------------

Made by ``scripts/power_parts.py`` from each run's ``power/instances.tsv``
and final netlist, with classes by cell and instance name::

   python3 scripts/power_parts.py --signoff R20/build/signoff --netlist R20/build/flow/final.v \
     --compare R24/build/signoff --compare-netlist R24/build/flow/final.v \
     --label "1.0 (r20)" --label "1.1 (r24)"

Both columns add up to the run's ``power_mw`` (script lines ``PASS ...
parts add up to 89.985 mW`` and ``to 63.015 mW``).

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10 10

   * - Part
     - Instances 1.0 (r20)
     - mW 1.0 (r20)
     - Instances 1.1 (r24)
     - mW 1.1 (r24)
     - Change mW
   * - SRAM fixed power
     - 10
     - 37.00
     - 10
     - 37.00
     - +0.00
   * - SRAM clock-pin internal power
     - 10
     - 26.93
     - 10
     - 2.90
     - -24.03
   * - SRAM data and address pins
     - 10
     - 0.04
     - 10
     - 0.00
     - -0.04
   * - SRAM leakage
     - 10
     - 1.29
     - 10
     - 1.29
     - +0.00
   * - Flops
     - 11,128
     - 7.18
     - 11,220
     - 4.61
     - -2.57
   * - Clock-tree buffers
     - 456
     - 4.83
     - 464
     - 4.40
     - -0.44
   * - Clock gates
     - 974
     - 1.57
     - 1,031
     - 1.15
     - -0.42
   * - Other buffers
     - 8,484
     - 3.79
     - 10,032
     - 4.39
     - +0.60
   * - Hold buffers
     - 4,160
     - 0.66
     - 2,576
     - 0.40
     - -0.25
   * - Other logic and inverters
     - 51,319
     - 6.70
     - 52,487
     - 6.88
     - +0.18
   * - Of which logic leakage
     - 76,521
     - 0.11
     - 77,810
     - 0.13
     - +0.03
   * - Total
     - 76,531
     - 89.99
     - 77,820
     - 63.02
     - -26.97

Every logic row includes its leakage, and the logic leakage row is not
added again to the total. Against the candidate r19 (62.96 mW), r24 has
0.04 mW more in clock-tree buffers and 0.03 mW more in clock gates (464 and
1,031 instances against 456 and 1,017), 0.09 mW less in other buffers
(10,032 against 10,476) and 0.08 mW more in other logic.

Where the 27.0 mW went (1.0 to 1.1, r20 to r24):

- SRAM clock pins, 26.93 to 2.90 mW: each macro is clocked by its own gate
  only in cycles that may access it (specification, Power).
- Flops, 7.18 to 4.61 mW: the 1,792 total flops are written in place, one
  block of four entries a turn (specification, Accumulator).
- Clock gates, 1.57 to 1.15 mW, and clock-tree buffers, 4.83 to 4.40 mW:
  BUFx12f tap and branch buffers, and gates that switch less.
- Hold buffers, 0.66 to 0.40 mW: 4,160 to 2,576 (below).
- Other buffers rose, 3.79 to 4.39 mW (8,484 to 10,032). Item 3 of the
  job, the repair buffers, was only started: none was removed, and it
  stays open. ``scripts/buffer_sources.py`` counts the buffers that
  placement and its repair insert (named ``place*``) by the first cell
  ahead of their chain: 6,424 in r20, 7,822 in r24 and 8,340 in r19. In
  r24, 372 follow the NoC's ``flit_west`` stage and 197 the select copies
  (``total_at_low`` 136, ``total_at_high`` 61); 6,758 follow combinational
  cells. Of r19's, 399 follow
  the NoC's ``flit_west`` stage (r20: 350), across the die to the output
  stage, and 226 follow the new select copies ``total_at``, which reach the
  totals along the bank row; 7,187 (r20: 5,647) follow combinational cells,
  whose names give no unit, so the script does not place them. The rise of
  1,540 there was not traced further. The other named buffers are port
  buffers (559 inputs, 427 outputs), the ``scan_en`` tree (669) and
  ``rebuffer``, ``wire`` and ``load_slew`` repair (471; r20: 403), counted
  by instance name.

  Where the ``place*`` buffers come from, read from the placement logs
  (``logs/place.log``) of r20, r19 and r24: they are the kept changes of the
  timing-driven global placement, not of the repair after it. At its second
  timing-driven iteration, whose changes it keeps, the placer first repairs
  slew, capacitance and long wires (r20: 778 slew, 168 capacitance and 318
  long-wire nets, 2,642 buffers; r19: 848, 182 and 343, 2,849 buffers) and
  then buffers again for timing over every net, which ends at "removed
  8,291, inserted 6,424" in r20, "removed 9,527, inserted 7,822" in r24
  and "removed 10,111, inserted 8,341" in r19, the same counts as
  ``buffer_sources.py`` reads on the final netlist.
  At both iterations the placer reads a worst slack of -1.1 ns, before the
  port buffers, the ``scan_en`` tree and the repair after placement exist;
  which paths set that figure was not read. On run r24's database after
  global placement (``place_global.odb``, placement parasitics, SS, ideal
  clocks, read with ``report_checks``), the five worst clk_core endpoints
  are the interpolator's gradient registers (``out_gradient`` and
  ``held3_gradient_x``) at -234 to -208 ps, on paths of the placer's
  buffers and the interpolator's arithmetic; the other clocks and the
  crossing paths pass by 290 ps or more. The repair after placement
  added fewer: 223 (r20: 234) for long wires and slew, then 282 (270) after
  the port buffers (r24: 233 and 289). So the rise of 1,398 in r24 (1,917
  in r19) comes from the placer's own
  buffering pass on the 1.1 netlist; a placement without that pass, or with
  the port buffers and test trees in place before it, was not tried in
  release 1.1.

Clock gating
------------

Made by ``scripts/gating_report.py`` (``make gating-report``) on each run.

=========== =================== =================== ===================
Clock       1.0 (r20) gated     1.1 (r24) gated     1.1 mean enable
            share               share               duty, by registers
=========== =================== =================== ===================
clk_core    9,006 of 9,447      9,034 of 9,539      0.146 (1.0: 0.295)
            (95.3%)             (94.7%)
clk_fab     992 of 1,097        992 of 1,097        0.008
            (90.4%)             (90.4%)
clk_noc     0 of 584            0 of 584            no gates
=========== =================== =================== ===================

The gating figures of r24 equal the candidate r19's. The totals' single
gate of 1.0 (1,792 registers) had an enable duty of 0.876; each of the
seven block gates of 1.1 (260 registers in r24's report) has 0.127. The
ungated registers are 1,194 in 196 groups, 1.99 mW, of which the NoC's
``flit_west`` and ``flit_out`` stages (576 flops) take 1.21 mW: the link has
no valid bit, so they are not gated. The select copies are two groups of 28
(``total_at_low`` 0.049 mW, ``total_at_high`` 0.051 mW), after three 32-bit
counters of about 0.04 mW each.

SRAM gate enables, from ``scripts/gate_enable_slack.tcl`` on r24's hand-off
(func): the worst setup slack at SS through an SRAM gate's enable is
+284.3 ps (bank 1, from the core reset copy) and the worst hold slack at
FF +105.9 ps (bank 4, from the fill's beat count). The candidate r19 read
+207.3 ps (bank 6) and +89.8 ps (DIR1).

Leakage
-------

``make leakage-ss`` (``scripts/leakage_corner.tcl``), SS Liberty at 0.63 V
and 100 C for the standard cells; the macros have TT views only, so their
figure is the TT one.

=================== ============ ============ ===================
Leakage             1.0 (r20)    1.1 (r24)    1.1 candidate (r19)
=================== ============ ============ ===================
cells at TT         0.11 mW      0.13 mW      0.11 mW
cells at SS, 100 C  0.814 mW     0.944 mW     0.843 mW
macros (TT views)   1.289 mW     1.289 mW     1.289 mW
=================== ============ ============ ===================

r24 has 6.0% SLVT cells against r19's 3.9% (4,697 against 3,084), from
the setup repair of its own placement, which is the likely cause of the
higher cell leakage. That cause is read from the figures script's SLVT line and the
global-route report, not from a leakage table by Vt.

The SS figures are reported only; no limit applies.

Hold buffers by class
---------------------

From the flow's class reports (``reports/cts_hold_classes.txt``,
``shift_hold_classes.txt`` and ``eco_shift_hold_classes.txt``), which count
every hold buffer in the database by the endpoint that its chain ends on.

====================== ======== ======== ======== ======== ======== ========
Class                  1.0 tree 1.0 shift 1.0 final 1.1 tree 1.1 shift 1.1 final
====================== ======== ======== ======== ======== ======== ========
SRAM inputs            99       154      154      92       92       93
scan SI                335      609      612      358      372      377
input ports            1,742    2,270    2,280    1,618    1,660    1,687
register to register   489      1,113    1,114    348      354      419
total                  2,665    4,146    4,160    2,416    2,478    2,576
====================== ======== ======== ======== ======== ======== ========

1.1 is r24. The candidate r19 ended with the same total, 2,576 (SRAM 95,
scan SI 342, input ports 1,758, register to register 381).

The shift-mode stage added 1,481 buffers in 1.0 and 62 in 1.1: its clock
wire is now estimated on M5, as the tree stage's is, and scan chains keep
each clock leaf whole. The total fell by 38%, short of the job's aim of
half. Input ports hold 1,687 of the 2,576. By reasoning, not by a
measurement of this job: their hold comes from the port budgets of the
constraints against the clock insertion at FF, which this job keeps as they
are, so a change of the tree or the chains does not reach them.

Timing, skew, insertion and drop
--------------------------------

=================================== ==================== ==================== ====================
Figure                              1.0 (r20, as r15)    1.1 (r24)            candidate (r19)
=================================== ==================== ==================== ====================
setup at SS, func (sign-off)        +38.9 ps             +30.0 ps             +43.9 ps
hold, worst mode and corner         +4.4 ps              +3.4 ps              +2.0 ps
clk_core skew at SS (figures        52.3 ps              64.5 ps              63.8 ps
script, limit 80)
clk_core insertion at SS (figures   246.9 to 299.2 ps    242.3 to 306.9 ps    244.3 to 308.2 ps
script, limit 350)
clk_core insertion at SS, hand-off  232.9/266.6/285.2    228.4/270.0/292.9    230.4/270.2/294.2
(min/mean/max)
sign-off ``clock_skew_ns``          0.052                0.065                0.061
static IR drop, worst rail          1.62%                0.95%                1.03%
placed cells at sign-off            76,521               77,810               78,639
=================================== ==================== ==================== ====================

The latest clk_core sink of r24 is a register of the accumulator's first
block (``block_total[0][42]``), as in 1.0; in r19 it was DIR1's clock pin,
one gate stage below its leaf.

Worst paths per clock, func, from ``scripts/worst_paths.tcl`` on the
hand-off (setup at SS, hold at FF, one corner a session). 1.0's are in
``r14_trunk_stage.rst``, which r15 and r20 repeat. 1.1's (r24), slack in ps:

.. code-block:: text

   setup clk_core  30.0  u_transform.phase -> u_transform.sum_y[25], then carry_y[26], sum_y[21], [28], [24] (30.9 to 37.8)
   setup clk_fab  451.8  u_bus.access_word[0] -> ahb_hrdata[7], then [11], [10], [6], [15] (452.5 to 475.2)
   setup clk_noc  281.0  noc_flit_in[120] -> u_noc.flit_west[120], then bits 105, 121, 112, 122 (281.8 to 281.9)
   hold  clk_core   2.7  pt_data[23] -> u_input.skid_data[23]
   hold  clk_core   3.8  u_fill.write_data[95] -> u_bank3 SRAM wd_in[95]
   hold  clk_core   4.0  u_fill.write_data[33] -> u_bank4 SRAM wd_in[33]
   hold  clk_core   4.1  u_fill.write_data[64] -> u_bank4 SRAM wd_in[64]
   hold  clk_core   4.3  u_buffer.g_entry[0].stored_point[14] -> g_entry[1].stored_point[14]/SI
   hold  clk_fab    4.7  u_fab_to_core.commit_transfer[397] -> u_registers.pose_sequence[7]/SI
   hold  clk_fab    4.7  u_status.fab_pose_loaded -> u_registers.fill_lost/SI
   hold  clk_fab    5.1  u_status.fab_pass_count[0] -> u_registers.pose_sequence[11]/SI
   hold  clk_fab    5.6  u_fab_to_core.directory_transfer[0] -> u_reset_fab.u_sync_reset.stage1/SI
   hold  clk_fab    7.8  u_registers.commit_pose[367] -> u_registers.commit_pose[387]/SI
   hold  clk_noc   13.4  u_noc.flit_out[3] -> u_noc.flit_out[4]/SI, then flit_west chain steps at 14.6 to 14.7

The script's worst hold (+2.7 ps) is read on the hand-off's SDC view; the
sign-off reads +3.8 ps in func at FF and +3.4 ps in shift at FF, its
worst (r19: +1.0 by the script, +2.0 by the sign-off). The worst hold to an SRAM pin is +3.8 ps (r19: +3.9 ps; 1.0:
+4.4 ps at ``u_bank6.address[0]``).
