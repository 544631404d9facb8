Runs
====

The runs that decided something, newest last. Timing is at SS with ideal
clocks and 110 ps of setup uncertainty unless a record says otherwise.
Overflow, DRC counts and hold after the tree come with routing.

====== ============== ========= ============ ========== ========== ======= ========= ========= ========= =======
Run    Stage reached  Commit    Cells        WNS (ps)   TNS (ps)   Hold    Overflow  DRC       Core      Hold
                                                                   (ps)                        (um2)     buffers
====== ============== ========= ============ ========== ========== ======= ========= ========= ========= =======
r01    synthesis      c15a313   135,336 syn  n/a        n/a        n/a     n/a       n/a       n/a       n/a
r02    placement      336f58d   88,024       -754.1     -195,169   +11.7   n/a       n/a       49,862    n/a
r02    placement      c8b858f   109,967      -283.1     -105,245   +11.7   n/a       n/a       53,862    n/a
r03    synthesis      c8b858f   65,409 syn   +21 (pre)  0          n/a     n/a       n/a       n/a       n/a
r04    placement      fd15fe5   71,649       -89.7      -246.7     +11.7   n/a       n/a       47,520    n/a
r04    placement      fd15fe5   71,866       -89.7      -97.9      +11.7   n/a       n/a       47,520    n/a
r04    placement      cdfe64c   70,551       -10.5      -28.5      +11.7   n/a       n/a       47,703    n/a
r05    global route   ff2e8b9   81,136       -27.2      -547.6     -8.0    0         n/a       47,703    n/a
r06    sign-off       ff2e8b9   81,136       +13.3      0          -89.5   0         98        47,703    n/a
r07    sign-off       d777b54   85,425       +21.2      0          -27.8   0         0         47,703    12,755
r08    ECO            f4f7e0f   78,602       +48.4 own  0          +4.0    0         n/a       47,695    4,955
r09    sign-off       17b4c12   76,336       +50.6      0          +1.7    0         0         47,703    4,172
r10    hand-off       933e543   76,527       +41.2      0          +4.3    0         0         47,703    4,166
r11    sign-off       bf4e345   76,527       +41.2      0          +4.3    0         0         47,703    4,166
r12    ECO (ended)    b4acc5b   n/a          n/a        n/a        n/a     0         0         47,703    n/a
r14    sign-off       00dba8b   76,521       +38.9      0          +4.4    0         0         47,703    4,160
r15    release        f2fa1ea   76,521       +38.9      0          +4.4    0         0         47,703    4,160
r16    global route   81f94ff   76,741       +14.2      0          +6.5    0         n/a       47,703    4,218
r17    global route   936fc0d   75,140       +3.9       0          +6.1    0         n/a       47,703    2,624
r18    hand-off       d822c6f   78,602       +10.2 grt  0          +4.5    0         n/a       47,703    n/a
r19    sign-off       6b815b9   78,639       +43.9      0          +2.0    0         0         47,703    2,576
r20    sign-off       f2fa1ea   76,521       +38.9      0          +4.4    0         0         47,703    4,160
r21    trunk stage    cec3541   77,756       +5.0 grt   0          +2.5    0         n/a       47,703    2,478
r24    release        a38c39e   77,810       +30.0      0          +3.4    0         0         47,703    2,576
r25    sign-off       9fed13d   74,247       +27.1      0          -0.4    0         0         47,703    2,775
r26    release        b832d94   73,624       +21.5      0          +4.1    0         0         47,703    2,163
dev1   GDS (trial)    c0aa524   74,653       n/a        n/a        n/a     0         n/a       47,703    2,204
r27    release        c0aa524   74,653       +24.0      0          +3.9    0         0         47,703    2,204
eco1   ECO sign-off   268c1b2   74,653       +24.0      0          +3.9    0         2         47,703    2,204
eco2   ECO sign-off   ae28f35   74,653       +24.0      0          +3.9    0         2         47,703    2,204
r28    sign-off       bc0c4ff   74,477       +12.4      0          +3.1    0         0         47,703    2,215
r29t   tree stage     e256bfb   74,154       +17.8      0          -8.3    n/a       n/a       47,703    n/a
r29    global route   e256bfb   76,035       +5.1       0          +6.0    0         n/a       47,703    n/a
r30    release        5cbae51   74,725       +27.4      0          +4.0    0         0         47,703    2,183
eco4   ECO sign-off   e32c45b   74,725       +27.4      0          +4.1    0         3         47,703    2,183
r31    sign-off       5c5c287   74,388       +13.6      0          +4.0    0         0         47,703    2,159
r31    release        3e5f8fb   74,388       +13.6      0          +4.0    0         0         47,703    2,159
r32    release        9b579de   74,388       +13.6      0          +4.0    0         0         47,703    2,159
====== ============== ========= ============ ========== ========== ======= ========= ========= ========= =======

"syn" marks a count of synthesized cells, and "pre" a timing run before
placement. From r06 on, timing is sign-off's on extracted wires, hold is the
worst over every mode and corner, and DRC counts the deck's errors outside
the classes that stock blocks break too. Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_timing_rtl.rst``, ``r04_placed_timing.rst``, ``r05_clock_tree_global_route.rst``,
``r06_first_route_signoff.rst``, ``r07_routed_block.rst``, ``r08_designed_clock_tree.rst``,
``r09_routed_block.rst``, ``r10_scan_enable_tree.rst``, ``r11_routed_block.rst``, ``r14_trunk_stage.rst`` (r12
and r14), ``r15_release.rst``, ``r19_release_candidate.rst`` (r16 to r20), ``r24_release.rst`` (r21 to r24),
``power_1_1.rst`` (release 1.0 against release 1.1), ``r26_release.rst`` (r25 and r26), ``area_1_2.rst``
(release 1.1 against release 1.2), ``eco_1_3.rst`` (dev1 and r27, release 1.2 against release 1.3) and
``eco_trial_1_3.rst`` (eco1, the trial ECO on r27's database). Hold buffers count every
buffer that hold repair left in the database. Run r10's figures come from a sign-off started by hand on its
build after the hand-off had stopped ``make``, and r11 is the first clean-checkout ``make signoff``. The
layout picture ``placed.png`` is the last run of r04, and ``routed.png`` and ``clock_tree.png`` are run r27, the spares marked in the first. Run r12
ended in its ECO stage when the machine was replaced; its DRC column is the detailed route's.
``signoff.csv`` holds the main figures of run r27's sign-off, as written by ``signoff run --record`` on
r27's build (release 1.2 held run r26's, release 1.1 run r24's, release 1.0 run r11's), and the sign-off's ``record`` check compares later runs with it.
Runs r16 and r17 stopped at global route by design, to judge the power changes there; their hold buffers are
those after the shift-mode stage. Run r18's figures are its global route's ("grt"); it stopped in the hand-off.
Run r19 failed the sign-off's RTL comparison only, and r20 rebuilt release 1.0 from its commit with r15's
figures. Run r21, the build of commit cec3541, died in detailed routing when its session ended; its figures are
its global route's ("grt"), and its hold buffers those after the shift-mode stage. Runs r22 and r23 were stopped
before they gave figures (``r24_release.rst``). Run r24 is release 1.1: ``make signoff`` of a38c39e, then the
release run on its build from commit 7239ee4.
Run r25 built the synthesis change alone and failed hold by 0.41 ps at sign-off (``r26_release.rst``). Run r26 is
release 1.2: ``make signoff`` from a clean clone made at e9044f5 and moved to b832d94 before its ECO stage, then the
release run on its build. Its hold buffers are counted at sign-off by instance name.
Run dev1 built the stage inputs of c0aa524 from the working tree in another folder, minutes before r27, to
GDS and the hand-off; its final database, DEF and netlist equal r27's byte for byte, and the trial ECO's
forms were tried on it. Run r27 is release 1.3: ``make signoff`` of c0aa524 from a clean clone, whose own checks
were run again after commit 7470d09 (``eco_1_3.rst``). Run eco1 is the trial ECO on r27's database, from a
clean clone of 268c1b2; its cell count is the base's, since it adds none. Run eco2 is the same trial with the
stage of ae28f35, in the working tree's build folder (``eco_trial_1_3.rst``).
Run r28 is the release 1.4 candidate: ``make signoff`` of bc0c4ff from a clean clone on a replaced machine, which
failed the sign-off's ``rtl`` and ``record`` checks (``r28_candidate.rst``). Its cell count is the figures script's,
which counts fill and taps out; its DRC column is the sign-off's, since the ECO route's detailed router left two
M2 shorts in its own report on nets of two hold buffers, where the sign-off's routing and DRC checks found none.
Run r29t is the tree stage of e256bfb on r28's placed database, and run r29 is ``make signoff`` of e256bfb from a
clean clone, stopped in detailed routing because its synthesis had grown by 133.7 um2 and its cell area could not
meet the goal (``r29_synthesis_area.rst``). Their cell counts and hold are the flow reports', before routing.
Run r30 is release 1.4: ``make signoff`` of 5cbae51 from a clean clone, with the record and release runs on its build
(``r30_release.rst``); its cell count is the sign-off's.
Run eco4 is the trial ECO on r30's database, from a clean clone of e32c45b (``eco_trial_1_4.rst``); its DRC column
is the sign-off deck's three corner-spacing markers, and its routing check found nine corner-spacing pairs.
Run r31 is release 1.5: ``make signoff`` of 5c5c287 from a clean clone, whose sign-off failed ``electrical`` on one
constant net's slew (0.3221 ns) and ``record``, then ``make signoff`` again in the same clone moved to 3e5f8fb, which
reran the ECO stage and what follows it, with the record and release runs on its build (``r31_release.rst``). Its
cell count is the sign-off's, and both rows have the same cell and hold-buffer counts.
Run r32 is release 1.6: ``make signoff`` of 9b579de from a clean clone in one pass, whose design files are release
1.5's, with the release run on its build (``r32_release.rst``). Its database, DEF and netlist are r31's byte for byte,
and its GDS differs only in time stamps.
