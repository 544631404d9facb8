ECO provision of release 1.3
============================

Release 1.3 adds spare cells to the base layers and a metal-only ECO stage
that builds a functional change from them. The function, the outline, the
ten macros, N = 4, the clocks and 1.2's three goals stay.

- **1.2** is run r26, ``make signoff`` of release 1.2 (``r26_release.rst``).
- **1.3** is run r27, ``make signoff`` on 8 threads of commit c0aa524 from a
  clean clone with an empty build folder, beside the locked limits. The
  sign-off gave SIGNOFF PASS with 29 checks passed, the three goals and the
  record among them. The own checks stopped once in ``check-figures-test``,
  whose planting script tried to give a dont_touch spare a new master
  (ODB-0368); commit 7470d09 makes it leave the spares alone, the clone
  moved to that commit by fast-forward, and ``make -k own-checks`` ran
  again on r27's build. No stage reran: the stamps hash content, and the
  commits in between change no stage input.
- ``signoff run --record`` on r27's build wrote ``runs/signoff.csv`` again
  (SIGNOFF PASS, 28 checks; commit e4f5958). ``signoff run --release`` on
  r27's build, from a clean clone of e4f5958 beside the locked limits, gave
  SIGNOFF PASS with 29 checks passed, the lock, the goals and the record
  among them. Release 1.3 is commit e4f5958.
- A trial build of the same stage inputs in another folder, started from
  the working tree minutes before r27 (``dev1`` below), gave a final
  database, DEF and netlist equal to r27's byte for byte. That is the
  repeat that the ECO stage's base digest relies on. The GDS differs only
  in its time stamps.

Spare mix and spread
--------------------

The specification (ECO provision) gives the mix and its reasons. A gate
group holds two ``INVx2`` and one each of ``BUFx2``, ``NAND2xp5``,
``NOR2xp33``, ``NAND3xp33``, ``NOR3xp33``, ``NAND4xp25``, ``AOI21xp5``,
``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5`` and ``XOR2xp5``, all LVT. The
first placement of dev1 gave 54 groups from a plain lattice of 26 um
circles and 68 from a greedy cover. The lattice with offsets tried in sixths
of its pitch, row positions left bare filled, and redundant groups dropped,
gave 65 groups at 24 um, which is what the flow uses. The flop cover at
50 um gave 15 flops on ``clk_core``, 2 on ``clk_fab`` and 4 on ``clk_noc``.

========================= ======= ========== ==============================
Spares (run r27)          Cells   um2        Power at the workload (mW)
========================= ======= ========== ==============================
gates, 65 groups of 13    845     64.4       0.0005 (leakage)
flops                     21      7.7        0.0250 (clock pins)
tie-low cells             86      3.8        0.0000
all                       952     75.9       0.026
========================= ======= ========== ==============================

Counts and areas are from the spare check on r27's final database, power
from r27's sign-off power table (TT, the workload's activity) summed over
the ``spare_*`` instances.

Distance figures, from ``make check-spares`` on r27's final database
(774,857 standard cells, fill and taps included, and every register):

============ =============== ======================================
Type         Worst (um)      Limit
============ =============== ======================================
XOR2xp5      26.33           30
OAI22xp5     25.87           30
others       24.4 to 25.4    30
clk_core     49.73           60, over 9,554 registers
clk_fab      46.60           60, over 1,099 registers
clk_noc      49.68           60, over 588 registers
============ =============== ======================================

The worst cells of most types lie at the west edge of the south band
(x = 1.1 um, y = 40 to 42 um). With the group nearest the core centre
taken out of a copy of the database, the check fails on three types (at
most 30.40 um), which ``make check-spares-test`` shows.

The longest scan chain holds 342 flops (341 in 1.2), under the
specification's 360.

1.2 against 1.3
---------------

================================== ============== ================ ===========
Figure                             1.2 (r26)      1.3 (r27)        Limit
================================== ============== ================ ===========
``cell_area_um2``                  11,171.4       11,253.4         11,300
``power_mw``                       62.435         62.478           72.0
``power_mw - macro_power_mw``      21.246         21.289           22.2
setup slack (ps)                   +21.5          +24.0            0
hold slack (ps)                    +4.1           +3.9             0
clk_core skew at SS (ps)           62.2           63.4             80
clk_core insertion at SS (ps)      250.7 to 312.8 252.5 to 315.9   350
clk_core skew at FF (ps)           35.8           38.8
clock slew at TT (ps)              44.7           45.8             60
IR drop VDD                        1.07%          1.07%            3%
cells at sign-off                  73,624         74,653
hold buffers (hold*)               2,163          2,204
placed WNS at SS (ps)              -30.8          -51.9
================================== ============== ================ ===========

Cell area grows by 82 um2, of which the spares are 75.9; the rest is
clock-tree, hold and repair buffers (27 more clock-tree buffers for the 21
flops, 41 more hold buffers). Power grows by 0.04 mW, 0.026 of it in the spares and 0.05 in the
clock tree, against 0.03 less in other buffers. The placement perturbation
moved the placed WNS from -30.8 to -51.9 ps, which the tree and the ECO
stage repaired to +24.0 ps.

Power by part (``scripts/power_parts.py`` on both sign-offs):

================================ ========= ========= =========
Part                             1.2 (mW)  1.3 (mW)  Change
================================ ========= ========= =========
SRAM fixed, clock pin, leakage   41.19     41.19     0.00
Flops                            4.61      4.61      0.00
Clock-tree buffers               4.42      4.47      +0.05
Clock gates                      1.15      1.15      0.00
Other buffers                    4.36      4.34      -0.03
Hold buffers                     0.32      0.32      0.00
Other logic and inverters        6.39      6.39      0.00
Spare gates, flops and ties      0.00      0.03      +0.03
Total                            62.44     62.48     +0.04
================================ ========= ========= =========

Trial ECO
---------

The trial ECO (``eco_trial_1_3.rst``) adds a sticky WITHDRAWN flag to the
status beat on r27's database with 13 spare gates, 3 spare flops and one
spare hold buffer, in 590 s for the stage. It changed the wires of 37 nets
on M1 to M6 and V1 to V5, and no cell; its patch timing is setup +53.9 ps
and hold +21.7 ps. Its first sign-off (run eco1) passed ``frozen``,
``equiv``, ``slack`` and 22 other checks, and failed ``electrical``,
``routing``, ``drc``, ``rtl`` and ``record``, so the trial is not signed
off and stays in the pending list.

Stage stamps by content
-----------------------

The stamps hashed each input with its path, so a ``make`` with ``BUILD``
spelt as an absolute path ran the stages from the floorplan again into r26's
build folder (design review A5). The stamp now hashes the inputs' digests
alone. On dev1's placement, ``make stamp-spelling-test`` ran ``make place``
with ``BUILD`` spelt twice and ``make floorplan`` on a copy of the first two
stages in another folder, spelt four ways (absolute, through the link, with
``./`` and with a trailing slash): no stage reran. With the copy's floorplan
stamp spoilt, the floorplan ran again and the test failed as it should::

   FAIL make floorplan with BUILD=.../stamp_build found changed inputs: floorplan.stamp: inputs changed
   FAIL stage outputs rewritten: floorplan.odb floorplan.stamp

The ECO stage reads its base only through the digests and names none of the
base's files as a prerequisite, so it cannot start a base stage. Its target
was first called ``eco``, which is the flow's own ECO stage, and ``make -n``
showed the flow from synthesis: the targets are ``metal-eco`` and
``metal-eco-signoff``.

CI
--

CI runs the spare check and its planted fault on its placement, and the
stamp test, beside the other checks after placement. Nothing that it ran
before is cut. A dry run of ``.ci/run`` on a clean clone of e4f5958 with an
empty HOME passed in 1,101 s (18 min 21 s), while the release run and an
ECO run shared the machine.
