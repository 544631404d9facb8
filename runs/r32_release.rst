Release 1.6 (run r32)
=====================

Release 1.6 changes documents alone: the interface note covers a pass
head that already waits at the transform when KEEP_POSE 1 is written, the
integration notes give the current run's figures alone, and the README's
release lists say what each release changes and why (commit 3380f22). No
RTL, constraint, flow or configuration file changed from release 1.5.

Run r32 is ``make signoff`` on 8 threads in a clean clone of commit
9b579de, whose design, constraint, flow and sign-off files are those of
release 1.5 (commit 21f5b47) and of 3380f22, with an empty build folder
beside the locked limits. It started at 11:16 and reached its GDS at
13:04, its sign-off result at 13:35 (2 h 19 min) and the end of the own
checks at 13:48, with a CI dry run of 3380f22 beside it for its first
25 minutes.

The same layout as run r31
--------------------------

Run r31, release 1.5's build, was built in two passes: ``make signoff`` of
5c5c287, then the ECO stage onward again at 3e5f8fb in the same clone. Run
r32 builds the same files in one pass from an empty folder. Its files,
compared by SHA-256 with r31's:

- the same: ``synth.v``, ``place.odb``, ``cts.odb``, ``trunk.odb``,
  ``final.odb``, ``final.def`` and ``final.v``;
- ``final.gds``: the same size, and only the time stamps of its BGNLIB
  record and of 222 BGNSTR records differ (all 14,545,577 records read
  and compared in order);
- the hand-off's SPEF files differ only in their ``*DATE`` line, and its
  ``reports/`` folder (rule check, clock insertion per corner, read-back)
  is the same;
- ``make pictures`` drew ``runs/routed.png`` and ``runs/clock_tree.png``
  byte for byte as r31's; ``make spare-list`` wrote the same list under
  r32's name.

So every figure of r31 stands for r32.

Sign-off
--------

``make signoff`` gave::

   PASS  electrical   13 of 13 items passed, 361 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  rtl          6 of 6 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS waiuku_icp: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults

with the figures ``setup_slack_ns=0.013628 hold_slack_ns=0.004024
cell_area_um2=11234 power_mw=62.462 logic_power_mw=21.273
excepted_endpoints=7600``. Of the report's 103 figures, only the RTL
simulation's run time (21.1 s, r31 19.2 s) differs from r31's sign-off,
so ``runs/signoff.csv`` (written on r31's build) was not written again. The mutant check found
the same four survivors as release 1.5's (8, 90, 94 and 104).

The release run, ``signoff run signoff/waiuku_icp.toml --release -j 8`` on
r32's build from a clean clone of commit 118490e (which adds this record)
beside the locked limits, gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS waiuku_icp: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults

Release 1.6 is commit 118490e. A CI dry run of 118490e with an empty
HOME passed in 1,413 s beside it.

Figures
-------

====================================== =================
Figure                                 r32 (release 1.6)
====================================== =================
setup at SS, func (ps)                 +13.6
hold, worst mode and corner (ps)       +4.0
cell area (``cell_area_um2``)          11,233.6
power at the workload (mW)             62.462
outside the SRAMs (mW)                 21.273
cells at sign-off                      74,388
synthesized cells (sign-off ``size``)  63,766
====================================== =================

Own checks
----------

``make signoff`` ran ``make own-checks`` on r32's build after the sign-off
passed: every check passed, and each failed on its planted fault. Among
them (the same figures as r31's):

- rules: 0 of 54,355 shapes on or within spacing of a kept track; 337
  trunk nets, 4,021.2 um on M6 and 3,474.7 um on M7, 0 segments elsewhere
  outside the pin windows;
- figures: clk_core at SS, late arrival skew 60.1 ps and insertion 273.8
  to 333.9 ps; port registers within 18.0 ps of their mean (``fill``);
  SLVT 2.5%;
- V6 via at every one of 475,308 crossings of kept tracks, 0 blocked;
- spares: each gate type within 26.16 um of every cell (limit 30), a
  spare flop within 49.19, 49.03 and 49.68 um (limit 60);
- power by part adds up to 62.462 mW; the gating report traces 11,241
  registers and 1,020 clock gates.

What was not run
----------------

- No new bench or simulation: the KEEP_POSE sentence rests on the RTL as
  read (``point_front``'s ``pose_ready`` takes ``keep_pose`` each cycle,
  and ``ctrl_crossing`` loads it in one core register). The figure of
  at most 7.3 core cycles over 96 cases that came with the change request
  was not measured again.
- No record run: ``record`` passed with release 1.5's ``runs/signoff.csv``.
- The trial ECO was not run; it stays at commit 26b25c5 on release 1.4's
  build.
