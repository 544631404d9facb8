r21 to r24: release 1.1
=======================

Release 1.1 lowers the power at the workload (specification, Power). Its
candidate run r19 and the runs before it are in
``r19_release_candidate.rst``; the comparison with release 1.0 by part is
in ``power_1_1.rst``. This record covers the build of the RTL fix (r21),
the cause and fix of its trunk-stage miss, and the release run r24.

Run r21: the RTL fix, and two trunk jogs
----------------------------------------

``make signoff`` on 8 threads in a clean clone of commit cec3541, beside
the locked limits (stages to global route in ``r19_release_candidate.rst``).
Its trunk stage ended its three rounds with two trunks still on M3 outside
their pin windows:

.. code-block:: text

   trunk wire below M6: clknet_core_branch_239 M3 1.710 um at (104.580 152.046) (104.598 153.756)
   trunk wire below M6: clknet_core_branch_156 M3 1.944 um at (277.452 3.618) (277.470 5.562)

The run died in detailed routing when the session that started it ended.

Cause, read from r21's trunk database with OpenROAD: each jog joins two
clock-gate pins of its own trunk about 1.8 um apart (for branch 239, the
CLK pins of two ``u_corner_gate`` leaves at y 151.86 and 153.70 um), and
runs on the M3 track next to an M3 wire of a neighbouring trunk that had
stayed as routed (``clknet_core_branch_237`` at x 104.508 to 104.526 um;
``clknet_core_branch_159`` at x 277.524 to 277.542 um). A repair round
blocks M2 to M5 around a repaired trunk but leaves a hole around the wires
of the trunks that stay, so that no blockage touches them; the hole was
0.12 um on each side on every layer, room for three M3 tracks. The
repaired trunk ran through that hole, between its own windows, without
crossing a blockage, and did so again in each round.

Fix: the hole is 0.036 um on M3, the blockage-to-wire spacing (0.018 um)
and one wire width: wider than M3's end-to-end spacing (0.031 um) and too
narrow for another M3 wire beside the staying one (0.054 um). It stays
0.12 um on M2, M4 and M5 (``flow/settings/route.tcl``, commit a38c39e).
Three trials on r21's global-route database, each the trunk stage alone on
7 threads, decided the figures:

============================== ============================================
Holes (M2, M3, M4, M5), um     First repair round
============================== ============================================
0.12 on all (run r21)          27 markers after the first iteration, none
                               on M2 to M4; after three rounds two trunks
                               with M3 jogs
0.035, 0.035, 0.047, 0.047     4,001 markers after the first iteration:
(commit 76377fb)               spacing 1,614 on M4 and 1,732 on M5, end of
                               line and keep-out 413 on M4 and 160 on M5,
                               shorts 33 on M4, 22 on M2, none on M3;
                               stopped
0.036, 0.036, 0.096, 0.096     389 markers after the first iteration
(commit d6f1daf)               (spacing 244 on M4 and 98 on M5, 20 end of
                               line and keep-out on M2, none on M3), 362
                               after the router's fourth optimization
                               iteration; stopped
0.12, 0.036, 0.12, 0.12        27 markers after the first iteration, as
(commit a38c39e)               r21; round 1 left 2 trunks (r21: 4, the two
                               jogs among them), round 2 none; "trunk
                               stage: 0 pieces, 0.000 um, 0 markers"
============================== ============================================

The router acts as if it spaced a blockage as wide metal on M4 and M5,
whatever its effective width; that was not looked into further. Run r22
(commit 76377fb) was a clean ``make signoff`` build started beside the
first trial and stopped in its trunk stage once that trial failed; run r23
(commit d6f1daf), likewise, was stopped in placement. Neither gives
figures.

Run r24: release 1.1
--------------------

``make signoff`` on 8 threads in a clean clone of commit a38c39e, with an
empty build folder, beside the locked limits. Every stage to global route
repeated r21 exactly (same cells, slack and Vt counts).

================= =========== ==============================================
Stage             Time (s)    Result
================= =========== ==============================================
synthesis         142         67,387 cells
placement         1,047       74,838 cells, setup -7.0 ps at SS (2 failing
                              endpoints, -14.1 ps in all), hold +11.7 ps
tree and repair   424         2,416 hold buffers
shift-mode hold   106         62 more
global route      190         no overflow, setup +5.0 ps, hold +2.5 ps,
                              77,756 cells, SLVT 6.0%
trunk stage       1,931       trunk pass no marker; round 1: 13 trunks, no
                              marker; round 2: 2 trunks, no marker; round
                              3: none below M6 outside its pin windows
detailed route    1,648       no marker; trunks changed: 0
ECO               1,015       54 cells new or resized, 107 nets routed
                              again (5 on guides over their pins), no
                              marker; func +30.0 ps setup at SS, +3.8 ps
                              hold at FF
================= =========== ==============================================

A second run shared the machine during placement (the trunk trial above),
so the early stages took longer than r21's.

The sign-off in ``make signoff``:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   OPEN  record       14 of 18 items passed, 0 s
         fail power_mw: 63.015, recorded as 89.987 (within 1.8) [open: ...]
         fail synth_cells: 67387, recorded as 65850 (within 1.32e+03) [open: ...]
   SIGNOFF OPEN waiuku_icp (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record was the one open item, listed as pending by design because
release 1.1 moves the power. Figures: power 63.015 mW, 21.826 mW outside
the SRAMs (goals 72.0 and 22.2), setup +30.0 ps at SS, hold +3.4 ps (shift
at FF), 143.51 points/us, 77,810 cells at sign-off, IR drop VDD 0.95% and
VSS 0.55%, clock slew 46.2 ps at TT, lines 98.73%, branches 96.79%,
mutants 29 of 30 and control 17 of 20 (survivors 8, 90, 94 and 104, as
before), no DRC error outside the stock classes, LVS clean, no router
marker. The comparison with the RTL (``rtl``) passed, which r19 failed.

``signoff run signoff/waiuku_icp.toml -D build=build/flow --record`` then
ran on r24's build in the same clone and wrote ``runs/signoff.csv`` (17
figures, ``logic_power_mw`` among them). Its figures equal the first
run's; its own verdict was "SIGNOFF FAIL ... failed: record", on the record
that it was writing, with the pending row in place. Why the row did not
count in that run was not looked into. Commit 7239ee4 holds the new record
and removes the pending row.

Own checks, on r24's final database from the same clone (``make signoff``
stops the own checks at the first failing one, so the rest were run again
with ``make -k own-checks``, then ``make scan-shift`` and the power
targets): floorplan, rules (331 trunk nets, M6 4,214.1 um and M7
3,569.9 um, none below M6 outside its pin windows; no shape near a kept
track; padding clean), crossings (475,308 free), reset X check, scan shift
through all 34 chains on the final database, hand-off tests, ECO wires
test, power by part, gating report and SS leakage passed, each with its
planted fault failing as it should. ``check-figures`` failed on one line,
the listed starting utilization:

.. code-block:: text

   FAIL starting utilization 0.488 (target 0.48 within 0.005), core 308.880 x 154.440 um

Its other lines passed: SLVT 6.0%, clk_core skew 64.5 ps and insertion
242.3 to 306.9 ps at SS, port registers within 15.6 ps of their mean.

Release
-------

``signoff run signoff/waiuku_icp.toml --release -D build=build/flow -j 8``
ran on r24's build, which was not made again, from a clean clone of commit
7239ee4 (r24's flow, constraints and RTL, with the new run record and
without the pending row) placed beside the locked limits, so that the lock
was compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 724 s
   PASS  clocks       22 of 22 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  rtl          6 of 6 items passed, 1546 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS waiuku_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release. Commit 7239ee4 is release 1.1; its
files for the flow, the constraints and the RTL equal a38c39e's, which r24
built. The project lists no planted ``[[fault]]`` for the sign-off command,
so ``faults`` had nothing to judge; the project's own planted faults ran
with the own checks above.

The layout picture ``routed.png`` and the clock-tree picture
``clock_tree.png`` were drawn by ``make pictures`` from r24's final DEF.

Still open after the release
----------------------------

- The starting utilization own check (0.488 against 0.48 within 0.005) is
  listed in ``signoff/pending``; the outline stays as frozen.
- The four mutant survivors stay listed; survivor 90 is not equivalent and
  only the accumulator's unit bench kills it.
- The trunk stage's M3 holes close r21's jog; M2, M4 and M5 keep 0.12 um
  holes, through which a repaired trunk could still run beside a staying
  one on those layers. None did in r24.
