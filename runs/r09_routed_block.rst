r09 Routed block on the frozen outline
======================================

Run r09 rebuilt the block from synthesis in ``build/run09`` on 8 threads
with ``make`` in a checkout of commit 17b4c12, after run r08 had come out
310.986 um wide because the floorplan still sized the core from the cells.
Its hand-off, sign-off and own checks ran from a checkout of commit
8710a0f, whose only change to a flow input is the shift-mode maximum delay
of the reset ports. It is not a clean-checkout ``make signoff``.

===================== =========== ==============================================
Stage                 Time (s)    Result
===================== =========== ==============================================
synthesis             106         65,860 cells
placement             719         71,765 cells, 870 gate clones, 83 leaf buffers
tree and repair       269         skew 56.0 ps, insertion 277.5 to 333.5 ps at SS
                                  on placement estimates, 2,650 hold buffers
shift-mode hold       73          1,510 buffers
global route          112         no overflow, +4.6 ps setup, +6.0 ps hold,
                                  no trunk net below M6 (330 nets)
detailed route        1,021       no marker
ECO                   73, 60      func: hold -2.0 ps to +4.3 ps with 9 cells;
                                  shift: nothing to repair
===================== =========== ==============================================

Sign-off
--------

The whole ``signoff run`` gave SIGNOFF FAIL. These passed: size, design,
bench, coverage, lvs, grid, placement, macros, corners, drc, mutants,
constrained, exceptions, sdc and goals (die area on the frozen outline).
Slack and clocks failed only on pending rows that no longer fail: hold is
+1.7 ps at FF in both modes, setup +50.6 ps at SS, the M4 marker beside the
directory SRAMs is gone, and clock slew passes. Electrical keeps 0.42 ns of
slew on 18 second-level ``scan_en`` buffers (limit 0.32 ns, 1.28 ns in r07).

The tree and leaf buffers had the same names as their output nets, so the
written netlist declares each of those names twice. The netlist checks
(gatesim, equiv, rtl, structure, crossings), parasitics (361 nets without
parasitics), power, ir and record failed on that, and the own figures
check's skew of 50.0 ps and insertion of 161.8 to 211.8 ps rest on the same
missing parasitics, so they are not taken as results. Commit f5c98ce gives
those nets names of their own. The block needs a rebuild from placement,
which did not run in this session.

Own checks
----------

- Floorplan and frozen outline: pass (311.040 x 156.600 um), with the
  planted flipped bank, abutted directory SRAMs and short chain limit all
  failing as they should.
- Rules script: kept tracks and padding clean. 44.7 um of trunk wire in 44
  pieces lies below M6 (330 trunk nets, now including the nets into the
  clock gates), not met.
- Port registers within 30 ps of each interface's mean at SS, on the same
  partly annotated wires.
- Reset X check and the bad-input tests of every check behave as expected.
- The hand-off's read-back failed on the same 361 nets without parasitics.
