Power record of release 1.1
===========================

This record compares release 1.0 with the release 1.1 candidate by the
parts of the power at the workload, and gives the timing, clock, drop and
hold-buffer figures of both.

- **1.0** is run r20: ``make signoff`` on 8 threads in a clean clone of
  commit f2fa1ea (release 1.0), with an empty build folder. It gave SIGNOFF
  PASS with the same figures as run r15, the release run of 1.0 (power
  89.985 mW, setup +38.9 ps, hold +4.4 ps, 76,521 cells at sign-off), so
  release 1.0 still builds from its commit. Run r15's build is no longer on
  this machine; r20 stands in for it here.
- **1.1 candidate** is run r19: ``make signoff`` on 8 threads in a clean
  clone of commit 6b815b9. Its sign-off failed on one check, ``rtl``, and
  passed the rest but the run record, which is pending by design (see
  ``r19_release_candidate.rst``). Commit cec3541 changes only how the
  accumulator's select copies are declared, which fixed ``rtl``; its own
  build, run r21, had not finished when this record was written. The 1.1
  figures below are r19's and are to be replaced by the release run's.

Power is the sign-off's ``power`` check at TT, on the final netlist with
extracted wires, with the workload's activity. The SRAM figures rest on the
macros' typical-only Liberty and are estimates.

Goals
-----

================================ ========= =============== ===============
Goal                             Limit     1.0 (r20)       1.1 cand. (r19)
================================ ========= =============== ===============
``power_mw``                     72.0      89.985          62.958
``power_mw - macro_power_mw``    22.2      24.725          21.769
================================ ========= =============== ===============

The sign-off's ``goals`` check passed both on r19 (6 of 6 items). The
Liberty charges each SRAM clock edge whether the macro is selected or not,
so the SRAM part of the saving (24.0 mW) is an upper bound for real macros
(specification, Power).

Power by part
-------------

Made by ``scripts/power_parts.py`` from each run's ``power/instances.tsv``
and final netlist, with classes by cell and instance name::

   python3 scripts/power_parts.py --signoff R20/build/signoff --netlist R20/build/flow/final.v \
     --compare R19/build/signoff --compare-netlist R19/build/flow/final.v \
     --label "1.0 (r20)" --label "1.1 candidate (r19)"

Both columns add up to the run's ``power_mw`` (script line ``PASS ... parts
add up``).

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10 10

   * - Part
     - Instances 1.0 (r20)
     - mW 1.0 (r20)
     - Instances 1.1 candidate (r19)
     - mW 1.1 candidate (r19)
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
     - 456
     - 4.36
     - -0.48
   * - Clock gates
     - 974
     - 1.57
     - 1,017
     - 1.12
     - -0.45
   * - Other buffers
     - 8,484
     - 3.79
     - 10,476
     - 4.48
     - +0.69
   * - Hold buffers
     - 4,160
     - 0.66
     - 2,576
     - 0.40
     - -0.26
   * - Other logic and inverters
     - 51,319
     - 6.70
     - 52,894
     - 6.80
     - +0.10
   * - Of which logic leakage
     - 76,521
     - 0.11
     - 78,639
     - 0.11
     - +0.01
   * - Total
     - 76,531
     - 89.99
     - 78,649
     - 62.96
     - -27.03

Every logic row includes its leakage, and the logic leakage row is not
added again to the total.

Where the 27.0 mW went:

- SRAM clock pins, 26.93 to 2.90 mW: each macro is clocked by its own gate
  only in cycles that may access it (specification, Power).
- Flops, 7.18 to 4.61 mW: the 1,792 total flops are written in place, one
  block of four entries a turn (specification, Accumulator).
- Clock gates, 1.57 to 1.12 mW, and clock-tree buffers, 4.83 to 4.36 mW:
  BUFx12f tap and branch buffers, and gates that switch less.
- Hold buffers, 0.66 to 0.40 mW: 4,160 to 2,576 (below).
- Other buffers rose, 3.79 to 4.48 mW (8,484 to 10,476). Item 3 of the
  job, the repair buffers, was only started: none was removed, and it
  stays open. ``scripts/buffer_sources.py`` counts the buffers that
  placement and its repair insert (named ``place*``) by the first cell
  ahead of their chain: 6,424 in r20 and 8,340 in r19. Of r19's, 399 follow
  the NoC's ``flit_west`` stage (r20: 350), across the die to the output
  stage, and 226 follow the new select copies ``total_at``, which reach the
  totals along the bank row; 7,187 (r20: 5,647) follow combinational cells,
  whose names give no unit, so the script does not place them. The rise of
  1,540 there was not traced further. The other named buffers are port
  buffers (559 inputs, 427 outputs), the ``scan_en`` tree (669) and
  ``rebuffer``, ``wire`` and ``load_slew`` repair (471; r20: 403), counted
  by instance name.

  Where the ``place*`` buffers come from, read from the placement logs
  (``logs/place.log``) of r20 and r19: they are the kept changes of the
  timing-driven global placement, not of the repair after it. At its second
  timing-driven iteration, whose changes it keeps, the placer first repairs
  slew, capacitance and long wires (r20: 778 slew, 168 capacitance and 318
  long-wire nets, 2,642 buffers; r19: 848, 182 and 343, 2,849 buffers) and
  then buffers again for timing over every net, which ends at "removed
  8,291, inserted 6,424" in r20 and "removed 10,111, inserted 8,341" in
  r19, the same counts as ``buffer_sources.py`` reads on the final netlist.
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
  the port buffers. So the rise of 1,917 comes from the placer's own
  buffering pass on the 1.1 netlist; a placement without that pass, or with
  the port buffers and test trees in place before it, was not tried in
  release 1.1.

Clock gating
------------

Made by ``scripts/gating_report.py`` (``make gating-report``) on each run.

=========== =================== =================== ===================
Clock       1.0 (r20) gated     1.1 cand. (r19)     1.1 mean enable
            share               gated share         duty, by registers
=========== =================== =================== ===================
clk_core    9,006 of 9,447      9,034 of 9,539      0.146 (1.0: 0.295)
            (95.3%)             (94.7%)
clk_fab     992 of 1,097        992 of 1,097        0.008
            (90.4%)             (90.4%)
clk_noc     0 of 584            0 of 584            no gates
=========== =================== =================== ===================

The totals' single gate of 1.0 (1,792 registers) had an enable duty of
0.876; each of the seven block gates of 1.1 (256 registers) has 0.127. The
ungated registers are 1,194 in 195 groups, 1.99 mW, of which the NoC's
``flit_west`` and ``flit_out`` stages (576 flops) take 1.21 mW: the link has
no valid bit, so they are not gated. The next group is the 56 select copies (0.10 mW).

SRAM gate enables, from ``scripts/gate_enable_slack.tcl`` on r19's hand-off
(func): the worst setup slack at SS through an SRAM gate's enable is
+207.3 ps (bank 6) and the worst hold slack at FF +89.8 ps (DIR1).

Leakage
-------

``make leakage-ss`` (``scripts/leakage_corner.tcl``), SS Liberty at 0.63 V
and 100 C for the standard cells; the macros have TT views only, so their
figure is the TT one.

=================== ============ ===================
Leakage             1.0 (r20)    1.1 candidate (r19)
=================== ============ ===================
cells at TT         0.11 mW      0.11 mW
cells at SS, 100 C  0.814 mW     0.843 mW
macros (TT views)   1.289 mW     1.289 mW
=================== ============ ===================

The SS figures are reported only; no limit applies.

Hold buffers by class
---------------------

From the flow's class reports (``reports/cts_hold_classes.txt``,
``shift_hold_classes.txt`` and ``eco_shift_hold_classes.txt``), which count
every hold buffer in the database by the endpoint that its chain ends on.

====================== ======== ======== ======== ======== ======== ========
Class                  1.0 tree 1.0 shift 1.0 final 1.1 tree 1.1 shift 1.1 final
====================== ======== ======== ======== ======== ======== ========
SRAM inputs            99       154      154      91       91       95
scan SI                335      609      612      324      338      342
input ports            1,742    2,270    2,280    1,701    1,733    1,758
register to register   489      1,113    1,114    322      322      381
total                  2,665    4,146    4,160    2,438    2,484    2,576
====================== ======== ======== ======== ======== ======== ========

The shift-mode stage added 1,481 buffers in 1.0 and 46 in 1.1: its clock
wire is now estimated on M5, as the tree stage's is, and scan chains keep
each clock leaf whole. The total fell by 38%, short of the job's aim of
half. Input ports hold 1,758 of the 2,576. By reasoning, not by a
measurement of this job: their hold comes from the port budgets of the
constraints against the clock insertion at FF, which this job keeps as they
are, so a change of the tree or the chains does not reach them.

Timing, skew, insertion and drop
--------------------------------

=================================== ==================== ====================
Figure                              1.0 (r20, as r15)    1.1 candidate (r19)
=================================== ==================== ====================
setup at SS, func (sign-off)        +38.9 ps             +43.9 ps
hold, worst mode and corner         +4.4 ps              +2.0 ps
clk_core skew at SS (figures        52.3 ps              63.8 ps
script, limit 80)
clk_core insertion at SS (figures   246.9 to 299.2 ps    244.3 to 308.2 ps
script, limit 350)
clk_core insertion at SS, hand-off  232.9/266.6/285.2    230.4/270.2/294.2
(min/mean/max)
sign-off ``clock_skew_ns``          0.052                0.061
static IR drop, worst rail          1.62%                1.03%
placed cells at sign-off            76,521               78,639
=================================== ==================== ====================

The latest clk_core sink of 1.1 is DIR1's clock pin, one gate stage below
its leaf; in 1.0 it was a register of the accumulator.

Worst paths per clock, func, from ``scripts/worst_paths.tcl`` on the
hand-off (setup at SS, hold at FF, one corner a session). 1.0's are in
``r14_trunk_stage.rst``, which r15 and r20 repeat. 1.1's (r19), slack in ps:

.. code-block:: text

   setup clk_core  43.9  u_resolve.key[28] -> u_slot_gate.u_icg_leaf1/ENA (then the gate's other copies, 46.3 to 47.5)
   setup clk_core  55.2  u_interpolator.s2_fraction_z[1] -> u_interpolator.out_distance[18]
   setup clk_fab  449.8  u_bus.access_word[0] -> ahb_hrdata[8], then [14], [4], [9], [10] (464.2 to 491.7)
   setup clk_noc  282.5  noc_flit_in[120] -> u_noc.flit_west[120], then bits 105, 121, 112, 122 (283.3 to 283.5)
   hold  clk_core   1.0  pt_data[47] -> u_input.skid_data[47]
   hold  clk_core   2.0  pt_data[38] -> u_input.skid_data[38]
   hold  clk_core   2.3  pt_data[30] -> u_input.skid_data[30]
   hold  clk_core   3.5  pt_data[42] -> u_input.skid_data[42]
   hold  clk_core   3.9  u_fill.write_data[57] -> u_bank3 SRAM wd_in[57]
   hold  clk_fab    5.5  u_fab_to_core.commit_transfer[395] -> u_registers.commit_pose[395]/SI
   hold  clk_fab    6.7  u_registers.commit_pose[362] -> u_registers.commit_pose[374]/SI
   hold  clk_fab    7.4  u_status.fab_fill_dropped[4] -> u_registers.pose_sequence[11]/SI
   hold  clk_noc   14.0  u_noc.flit_out[3] -> u_noc.flit_out[4]/SI, and four more chain steps at 14.5 to 14.6

The script's worst hold (+1.0 ps) is read on the hand-off's SDC view; the
sign-off's ``hold_slack_func_FF_ns`` is +2.0 ps. The worst hold to an SRAM
pin is +3.9 ps (1.0: +4.4 ps at ``u_bank6.address[0]``).
