r16 to r20: release 1.1 candidates, and release 1.0 rebuilt
===========================================================

Release 1.1 lowers the power at the workload (specification, Power). These
runs judged its changes and built its first candidates. The power, gating,
hold-buffer and timing comparison with release 1.0 is in
``power_1_1.rst``.

Runs r16 and r17: judged at global route
----------------------------------------

Both ran the flow to global route in a development build, with the
sign-off's ``power`` activity applied to the global-route database by
``scripts/power_estimate.tcl`` (placement parasitics). On run r15's
global-route database the same estimate read 90.77 mW in all and 25.55 mW
outside the SRAMs, against 89.99 and 24.70 at sign-off.

===================================== ============ ============
Figure                                r16          r17
===================================== ============ ============
content                               SRAM gates   + scan order, shift-hold
                                      (81f94ff)    clock on M5, BUFx12f taps
                                                   (936fc0d)
setup at placement, SS                +9.7 ps      -10.1 ps
setup / hold at global route          +14.2 / +6.5 +3.9 / +6.1
cells at global route                 76,741       75,140
hold buffers after the shift stage    4,218        2,624
power estimate, total / outside SRAMs 66.18 / 25.00 65.51 / 24.33
===================================== ============ ============

The SRAM gates took the SRAM clock-pin power of the estimate from 28.22 to
4.19 mW. The logic part stayed above 22.2 mW until the totals were held in
place (commit d822c6f), which r18 was the first to build.

Run r18: stopped in the hand-off
--------------------------------

``make signoff`` on 8 threads in a clean clone of commit d822c6f. Stages:
synthesis 117 s, placement 846 s (+8.7 ps), tree 313 s, shift hold 65 s,
global route 133 s (+10.2 ps setup, +4.5 ps hold, 78,602 cells, SLVT 3.9%,
no overflow; power estimate 63.76 mW in all and 22.57 mW outside the
SRAMs), trunk stage 1,475 s, detailed route 1,420 s, ECO 680 s (37 cells,
74 nets). The hand-off's read-back of the SS shift view stopped:

.. code-block:: text

   32 drivers without parasitics (27 without a load, first loaded: hold26359/Y)

The shift repair of the ECO had put hold buffers hold26359 to hold26363 on
``scan_in[2]``, ``[7]``, ``[15]``, ``[16]`` and ``[21]``. Their output nets were
listed as changed and reconnected for the incremental global route, but
reached the final database with neither guides nor wire, and the detailed
router routes a net only inside its guides. Why the incremental global
route skipped them was not found. The fix (commit 6b815b9,
``flow/net_wires.tcl``): after the incremental global route, each touched
net that joins two or more pins and has no guides gets guides over the box
of its pins, widened by a gcell, on M1 to M3; after detailed routing the
stage stops if any touched net is left without wire. ``make
eco-wires-test`` takes five routed nets of the ECO database off their wires
and guides in memory, and the guard must name them. It was first tried on
the flow's own small example design for ASAP7, where five such nets routed
clean from hand guides. The machine was then replaced, and r18's build was
lost.

Run r19: signed off but for the RTL comparison
----------------------------------------------

``make signoff`` on 8 threads in a clean clone of commit 6b815b9, beside
the locked limits. Every stage to global route repeated r18 exactly. Then:
trunk stage 1,549 s (round 1: 20 trunks, round 2: 1, round 3: none, no
marker), detailed route 1,467 s (no marker), ECO 812 s:

.. code-block:: text

   cells new or resized 37, nets routed again 74 (5 on guides over their pins), detailed routing incremental, markers 0
   func after the ECO: setup 43.9 ps at SS, hold 3.9 ps at FF

The five nets that r18 lost routed from hand guides, and the hand-off
passed. The sign-off:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1291 s
         fail registers: 2165 of 11169 registers' next states differ from the RTL: u_core.u_accumulate.u_accumulator.flag_overflow, ...
         note: 68 registers of the RTL have no partner: u_core.u_accumulate.u_accumulator.total_at[2][12], ...
   PASS  goals        6 of 6 items passed, 0 s
   OPEN  record       13 of 18 items passed, 0 s
   SIGNOFF FAIL waiuku_icp (not signed off): 27 passed; failed: rtl; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: power 62.958 mW, outside the SRAMs 21.769 mW, setup +43.9 ps,
hold +2.0 ps, bench 143.51 points/us, 78,639 cells at sign-off, lines
98.73%, branches 96.79%, mutants 96.7% and control 85% (survivors 8, 90,
94 and 104, as on d822c6f). The ``record`` row is pending by design:
release 1.1 moves ``power_mw`` and ``synth_cells`` away from 1.0's record.

Diagnosis of ``rtl``: the accumulator's select copies were one array
``total_at [COLUMNS][2]`` of 7-bit words. Synthesis named its flops
``total_at[0..1][0..27]``, the comparison's reading of the RTL
``total_at[0..3][0..13]``, so equal names stood for different registers,
wrong pairs were compared, and everything that the select feeds differed.
The same check on r19's floorplan database, which holds the synthesized
netlist, failed the same way (2,167 registers, 377 s). Commit cec3541
declares the copies as two one-dimensional arrays (low and high half) and
a block's flags as one vector; the check on its synthesized netlist, again
on a floorplan database, passed (6 of 6 items, 257 s). The bench (17 of
17) and the accumulator's unit bench pass on the change.

The own checks on r19's final database, run after the sign-off from the
same clone (``make -k own-checks``, then the power targets from commit
4a94e7c's scripts, since r19's power table holds two cells with a small
negative internal power that the older script refused): floorplan, rules,
crossings (475,308 crossings free), reset X check, scan shift through all
34 chains on the final database, hand-off tests, ECO wires test, power by
part, gating report and SS leakage passed, each with its planted fault
failing as it should. ``check-figures`` failed on one line:

.. code-block:: text

   FAIL starting utilization 0.489 (target 0.48 within 0.005), core 308.880 x 154.440 um

Release 1.1 synthesizes to 67,825 cells, 1,975 more than 1.0, under the
outline that was frozen at the RTL freeze for 48%. The outline stays, as
the job requires; the miss is listed in ``signoff/pending``. The other
figures passed: SLVT 3.9%, clk_core skew 63.8 ps and insertion 244.3 to
308.2 ps at SS, port registers within 22.7 ps of their mean.

Run r20: release 1.0 rebuilt
----------------------------

``make signoff`` on 7 cores and 8 threads in a clean clone of commit
f2fa1ea, with an empty build folder and no locked limits beside it, run
beside r19. It gave SIGNOFF PASS (28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults) and every own check, with run r15's
figures: power 89.985 mW, setup +38.9 ps, hold +4.4 ps, 76,521 cells,
ECO of 9 cells and 18 nets. Release 1.0 therefore still builds from its
commit. Its build is the 1.0 column of ``power_1_1.rst``.

Run r21
-------

``make signoff`` on 8 threads in a clean clone of commit cec3541, beside
the locked limits, started after r19's diagnosis. It had not finished when
this record was written. Its stages to global route: synthesis 127 s,
placement 850 s (-7.0 ps, 2 failing endpoints), tree 354 s, shift hold
74 s, global route 166 s (+5.0 ps setup, +2.5 ps hold, 77,756 cells, SLVT
6.0%, no overflow, no trunk wire below M6). The new declaration changed the
synthesized netlist's names and order, so placement did not repeat r19's.

Its trunk stage did not close: after the third and last round two trunks
still had wire below M6 outside their pin windows, and the stage went on
to detailed routing, as it is written to, with its report:

.. code-block:: text

   round 3: 0 markers; trunks with wire below M6 outside their own pin windows or named by a marker: 2 (clknet_core_branch_239, clknet_core_branch_156)
   trunk wire below M6: clknet_core_branch_239 M3 1.710 um at (104.580 152.046) (104.598 153.756)
   trunk wire below M6: clknet_core_branch_156 M3 1.944 um at (277.452 3.618) (277.470 5.562)
   trunk stage: 2 pieces, 3.654 um, 0 markers

Both pieces are short M3 jogs in the rows next to the core's north and
south edges. The trunks are held as routed, so the rules check
(clock-trunk wire on M6 and M7 only) was expected to fail on r21's final
database. Their cause, the fix and the release run r24 are in
``r24_release.rst``.
