r25 and r26: release 1.2
========================

Release 1.2 takes area out of the block so that the starting utilization
comes back to 48% under the frozen outline, with release 1.1's function,
clocks and power goals kept (specification, Gate count and Power). The
comparison with release 1.1 by unit, class, power part and path is in
``area_1_2.rst``. This record covers the trials that chose the changes,
run r25 (the synthesis change alone), run r26 (release 1.2) and the release
run.

Synthesis trials
----------------

Each trial is one Yosys run of the 1.1 RTL, single-threaded, in a scratch
folder, with the synthesis script of commit 9fed13d or a variant of it.
Figures by ``scripts/area_units.py`` from each run's statistics of the
hierarchical netlist; "floorplan" adds the scan twins' extra area, as the
floorplan counts it. The starting utilization adds the macros (12,640.3
um2) and the tap cells (201.3 um2) over the core's 47,703.4 um2.

=========================================== ======= ======== ========= ===========
Variant                                     Cells   um2      Floorplan Utilization
                                                             um2       (computed)
=========================================== ======= ======== ========= ===========
1.0 again (f2fa1ea, same cell counts by      65,850  9,434.7  10,245.9  0.484
type as run r20)
1.1 again (Kogge-Stone everywhere, same      67,387  9,633.5  10,451.4  0.488
cell counts by type as run r24)
ABC without its buffering step              63,556  9,268.7  10,086.6  0.481
(``buffer -c``)
the same, and no Booth option               63,556  9,268.7  10,086.6  0.481
the same, and Brent-Kung everywhere         59,698  8,857.0  9,674.9   0.472
Brent-Kung everywhere                       63,471  9,217.3  10,035.3  0.479
Kogge-Stone in the transform, interpolator  66,025  9,496.6  10,314.5  0.485
and Jacobian, Brent-Kung elsewhere
Sklansky in those three, Brent-Kung         63,739  9,233.8  10,051.7  0.480
elsewhere
Han-Carlson in those three, Brent-Kung      64,290  9,317.8  10,135.7  0.482
elsewhere
Sklansky in every unit with adders          63,733  9,245.0  10,062.9  0.480
Sklansky by the synthesis's own map (runs   63,741  9,237.6  10,055.5  0.480
r25 and r26, commit 9fed13d)
=========================================== ======= ======== ========= ===========

Read from the trials:

- Without its buffering step, ABC mapped 62,728 of 63,556 cells to LVT
  (1.1: 35,325 of 67,387), so it was not taken: the leakage and the Vt mix
  would have moved for area that placement removes anyway (it removes the
  3,866 synthesis buffers before it places).
- Booth encoding changed nothing in that trial (same cells and area); the
  RTL's multipliers are its own radix-4 carry-save modules.
- Kogge-Stone costs 390 um2 over Sklansky, and Sklansky stays within 30 um2
  of Brent-Kung while keeping Kogge-Stone's carry depth. Where the 1.1 units
  hold it: accumulator 2,576.5 to 2,471.0 um2, residual and Jacobian 1,541.0
  to 1,423.2, interpolator 1,211.1 to 1,131.4, pose transform 1,366.6 to
  1,280.7 (run r26's synthesis).
- From 1.0 to 1.1 the accumulator grew by 1,636 cells (2,372.8 to 2,576.5
  um2), the totals held in place; the other units moved by -99 cells in
  all. That is where 1.1's 1,537 cells went.

Placement trial
---------------

The placer's buffering (item 3 of the job). On run r24's database after
global placement (placement parasitics, SS, ideal clocks), with the placer's
buffers removed and only slew, capacitance and long-wire repair done, as
the placer has it when it reports its worst slack, the worst clk_core
endpoint is -730 ps: ``u_jacobian.out_valid`` through the stall chain to
the load enable of the read buffer's ``corner_point`` registers (fanouts of
29 to 38 per buffer), then the pose transform's sums. With every buffer
removed it is -2,924 ps (``u_jacobian.out_overflow``, the transform's
sums). These are paths of the function: valid and ready chains into wide
register enables, and the arithmetic. ``scan_en`` and ``test_mode`` are held
at 0 in functional mode and are not timed, and every port has its budget
before placement. After global placement, with the placer's buffers kept,
the worst endpoints are the interpolator's gradient registers: -234 ps in
r24 and -282 ps in r26, on the gradient's carry-save multiplier and its
29-bit final adder in one cycle behind the ``z_phase`` select (28 cell
levels; in r26 part of the final adder is mapped as a chain of six
majority cells).

Trial p1, run r25's placement with the placer's resizing kept only
virtually (``global_placement -keep_resize_below_overflow 0``, 6 threads):
the repair after placement inserted 4,998 buffers for slew and capacitance
and ended at -309.5 ps with 3,087 failing endpoints, against -30.8 ps and
20 in r25. The placer's buffering serves real paths and stays as it is.

Tree-stage trial
----------------

Trial p2, run r25's placement through the tree stage and the shift-mode
session (6 threads), with the hold repair estimating clock wires on M7:
hold buffers after the shift session 2,676 (r25) to 2,390 (SRAM inputs 97
to 60, scan SI 392 to 355, input ports 1,856 to 1,679, register to
register 331 to 296). Run r26 adds the 4 ps margin (below).

Run r25: the synthesis change alone
-----------------------------------

``make signoff`` on 8 threads in a clean clone of commit 9fed13d (the
Sklansky map, with 1.1's tree and ECO stages), with an empty build folder,
beside the locked limits. Trials p1 and p2 and some probes shared the
machine during its placement and tree stage.

- synthesis 140 s: 63,741 cells; floorplan cells 10,055.5 um2;
- placement 904 s: setup -30.8 ps at SS (20 failing endpoints, -356.8 ps
  in all; r24 -7.0 ps), 71,047 cells, 10,901.6 um2 (r24 11,323.3), SLVT
  3.3%; ``place*`` buffers 7,728 ("removed 9,513, inserted 7,728"; r24
  7,822);
- tree stage: setup +13.3 ps (r24 +23.3), 2,676 hold buffers after the
  shift session;
- global route: no overflow, setup +6.3 ps, 11,213.9 um2;
- trunk stage: 0 pieces, 0 markers; ECO: setup +27.1 ps at SS, hold +4.2
  ps at FF.

Its sign-off gave SIGNOFF FAIL: record (moved by design) and ``slack``,
hold at FF in func and shift by 0.41 ps on one endpoint, ``ahb_htrans[1]``
to ``u_bus.phase_valid``. Figures: cell area 11,217 um2, power 62.516 mW,
21.327 mW outside the SRAMs, setup +27.1 ps. ``make`` stopped there, so
no own check ran on r25.

Cause, read with OpenROAD on r25's ECO database and SPEF: the ECO sessions
read the SDC before the extracted wires, and the SDC picks each port
budget's reference register, the one nearest the mean clock arrival, on
the wires that the session has when it is read. clk_fab's reference was
then ``u_registers.commit_pose[212]``, 5.5 ps from the mean at FF on the
extracted wires, while the sign-off, which reads its wires first, took
``u_fab_to_core.commit_transfer[7]``, at the mean; the ECO read +5.0 ps
on that path. With the wires read first, a session of FF alone took the
sign-off's register and read -0.41 ps, the sign-off's figure, and a
session of both corners took ``commit_transfer[215]`` and read -0.51 ps.
The fix, commit b832d94, reads the wires before the SDC in the ECO
repair and in the ECO's closing report. It ran on r25's routed database
(func, 4 threads) without error: hold -2.7 ps before the repair (the old
order read -5.6 ps) and +4.2 ps after.

Run r26: release 1.2
--------------------

``make signoff`` on 8 threads, with an empty build folder, beside the
locked limits, from a clean clone made at commit e9044f5 (the Sklansky map,
and the tree stage's hold repair on M7 estimates at 4 ps). The clone was
moved to b832d94 by a fast-forward while r26's detailed route ran, before
its ECO stage began; the ECO stage's content stamp, taken at 00:55:03,
hashes b832d94's ECO scripts (checked by hashing its inputs again). The
commits between change no input of the stages before the ECO (Makefile
targets, a test case, the sign-off configuration's area goal and the ECO
scripts), so every stage of r26 ran with b832d94's files. ``make`` had read
e9044f5's Makefile, which is why the area report and its test were run
with the own checks by hand (below). The sign-off read the configuration
of b832d94, with the area goal.

================= =========== ==============================================
Stage             Time (s)    Result
================= =========== ==============================================
synthesis                     63,741 cells, as r25
placement                     as r25: setup -30.8 ps at SS, 10,901.6 um2
tree and repair               hold buffers 1,871 (r25 2,591), setup +13.3
                              ps
shift-mode hold               62 more
global route                  no overflow, setup +5.5 ps, hold +0.3 ps
                              after 194 hold buffers, 11,168.8 um2,
                              SLVT 3.2%
trunk stage                   0 pieces, 0.000 um, 0 markers
detailed route    1,876       no marker
ECO               1,187       func: 27 cells, shift: 9; 36 cells new or
                              resized, 72 nets routed again (9 on guides
                              over their pins), no marker; func +21.5 ps
                              setup at SS, +4.1 ps hold at FF
================= =========== ==============================================

The times of the stages up to the trunk stage are not given: their logs
were overwritten afterwards (below).

The sign-off in ``make signoff``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 397 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       14 of 19 items passed, 0 s
         fail cell_area_um2: 11171, recorded as 11622 (within 232)
         fail excepted_endpoints: 7594, recorded as 7632 (within 0.02)
         fail logic_power_mw: 21.246, recorded as 21.826 (within 0.437)
         fail synth_cells: 63741, recorded as 67387 (within 1.35e+03)
         fail wire_length_um: 5.5636e+05, recorded as 5.8248e+05 (within 1.16e+04)
   SIGNOFF FAIL waiuku_icp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record was the only failing check; release 1.2 moves those figures by
design, and no pending row covered it, so the verdict reads FAIL rather
than OPEN. Figures: cell area 11,171.4 um2 (goal 11,300), power 62.435 mW
and 21.246 mW outside the SRAMs (goals 72.0 and 22.2), setup +21.5 ps at
SS, hold +4.1 ps, 143.51 points/us, 73,624 cells at sign-off, IR drop VDD
1.07% and VSS 0.52%, clock slew 44.7 ps at TT, slew 0.304 ns and
capacitance 8.4 fF at worst, lines 98.73%, branches 96.79%, mutants 29 of
30 and control 17 of 20 (survivors 8, 90, 94 and 104, as before), no DRC
error outside the stock classes, LVS clean, no router marker.

``signoff run signoff/waiuku_icp.toml -D build=build/flow --record -j 8``
then ran on r26's build in the same clone and wrote ``runs/signoff.csv``;
its verdict was "SIGNOFF PASS waiuku_icp: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record". Commit ce6f11b holds the
new record and drops the ``starting_utilization`` pending row.

Own checks, on r26's final database from the same clone, with
``make -k own-checks`` (``make signoff`` stops before them when the
sign-off fails): floorplan, rules (356 trunk nets, M6 3,973.9 um and M7
3,544.4 um, none below M6 outside its pin windows; no shape near a kept
track; padding clean), figures, crossings (475,308 free), reset X check,
scan shift through all 34 chains on the final database, hand-off tests,
ECO wires test, power by part, gating report, SS leakage and the area
report passed, each with its planted fault failing as it should. The
figures script:

.. code-block:: text

   PASS starting utilization 0.480 (target 0.48 within 0.005), core 308.880 x 154.440 um
   PASS SLVT 2361 of 73624 cells (3.2%, at most 35%)
   PASS clk_core at SS: skew 62.2 ps over 9549 sinks, insertion 250.7 to 312.8 ps (at most 80.0 and 350.0)
   PASS fill port registers within 23.4 ps of their mean 303.6 ps at SS over 135 (at most 30)

SS leakage of the cells 0.783 mW (r24 0.944 mW); gating as r24 (clk_core
94.7% of registers behind a gate).

A mishap after the sign-off: ``make pictures`` was run from another clone
with ``BUILD`` spelt as an absolute path. The content stamps hash the
inputs by their path names, so the path counted as a change, and ``make``
ran the stages from the floorplan again, on 4 threads, into r26's build
folder. It was stopped in the trunk stage at 02:28. It overwrote the
databases from the floorplan to global route, their stamps, logs and
reports; the sign-off's inputs (``synth.v``, ``final.odb`` and
``final.gds``, written at 01:15 or before), the final DEF, the hand-off and
the sign-off folder were not touched, and the figures of those stages in
this record were read before. The pictures were then drawn with the
committed script on r26's final DEF, with the trunk nets taken from its
clock-trunk rule (the same 356 names as the trunk report). The stamps'
dependence on the path spelling stays as it is and is listed below.

Release
-------

``signoff run signoff/waiuku_icp.toml --release -D build=build/flow -j 8``
ran on r26's build, which was not made again, from a clean clone of commit
ce6f11b (b832d94's flow, constraints and RTL, with the new run record and
without the ``starting_utilization`` pending row) placed beside the locked
limits, so that the lock was compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  clocks       22 of 22 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1327 s
   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  rtl          6 of 6 items passed, 1410 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS waiuku_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release. Commit ce6f11b is release 1.2. The
goals are the three of release 1.2: cell area 11,171.4 um2 (at most
11,300), power 62.435 mW (at most 72.0) and 21.246 mW outside the SRAMs
(at most 22.2). The project lists no planted ``[[fault]]`` for the
sign-off command, so ``faults`` had nothing to judge; the project's own
planted faults ran with the own checks above.

CI
--

A dry run of ``.ci/run`` on a clean clone of b832d94 with an empty HOME
passed in 1,322 s (22 min 2 s; placement 920 s), while run r26's ECO,
hand-off and sign-off shared the machine; release 1.1's dry run took 1,670
s alone (placement 1,059 s). A dry run of commit 523bad5 (release 1.2
with its records) on a clean clone with an empty HOME, alone on the
machine, passed in 1,121 s (18 min 41 s; placement 808 s).

Still open after the release
----------------------------

- Input-port hold buffers fell 9% (1,687 to 1,532), all hold buffers 16%.
  On r26's hand-off, 425 of the 469 input-port endpoints behind hold
  buffers still hold 11 ps of hold slack or more (r24: 461 of 468), one
  buffer's delay at FF; the rest of their need is the constraints'
  derates and uncertainty (``area_1_2.rst``), which stay.
- The placer's buffering stays: its paths are real (trial p1). The
  interpolator's gradient path (the carry-save multiplier and its final
  adder in one cycle) is the worst path after global placement, -282 ps in
  r26; the repair closes it, and it was not changed in its structure,
  which would be an RTL change.
- Setup margin fell from +30.0 to +21.5 ps; the worst path is now the
  read buffer's corner registers into the interpolator's first stage.
- The four mutant survivors stay listed; survivor 90 is not equivalent.
- The flow's content stamps hash their inputs by path name, so a
  ``BUILD`` spelt otherwise reruns every stage (see the mishap above).
- Trunk stage: M2, M4 and M5 keep 0.12 um holes; none was needed in r26.
