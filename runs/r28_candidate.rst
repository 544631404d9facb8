Release 1.4 candidate (run r28)
===============================

Release 1.4 mends the AHB-Lite slave so that an ERROR response that has
begun is completed whatever the fabric's internal reset does (commit
bc0c4ff). Before the mend, a fall of ``rst_fab_n`` just ahead of an ERROR's
first cycle gave (HREADYOUT, HRESP) = (0,1) (0,1) (0,0) (0,0) (1,0), so the
transfer ended OKAY. The directed bench ``ahb_error_reset_tb`` (commit
c3a21e5) sweeps the fall over eighths of a ``clk_fab`` period in 48 cases.
It passes on the mended RTL and fails on the earlier one with "ERROR not
completed, (0,1) followed by (0,1)" (``make ahb-error-test-fault``). The
locked bench's twelve runs pass on the mended RTL.

Run r28 is ``make signoff`` on 8 threads of commit bc0c4ff, in a clean
clone with an empty build folder beside the locked limits, on a replaced
machine (sign-off command 1.6d). It built the block to GDS and the
hand-off in about three hours. The sign-off gave **SIGNOFF FAIL**, with 27
checks passed and two failed, ``rtl`` and ``record``, so release 1.4 is
not signed off and was not released.

Figures
-------

====================================== ================= =================
Figure                                 r27 (release 1.3) r28
====================================== ================= =================
setup at SS, func (ps)                 +24.0             +12.4
hold, worst mode and corner (ps)       +3.9              +3.1
cell area (``cell_area_um2``)          11,253.4          11,258
power at the workload (mW)             62.478            62.521
outside the SRAMs (mW)                 21.289            21.332
static IR drop, VDD / VSS              1.07% / 0.52%     1.09% / 0.74%
clock slew at TT (ps)                  45.8              46.9
hold buffers                           2,204             2,215
SLVT share                             2.9%              3.6%
====================================== ================= =================

Every figure of r28 is from its sign-off report, but the hold buffers (cells
named ``hold*`` in the final netlist) and the SLVT share (figures script).
The three goals and the clock, slew, IR and DRC checks passed.

Clock insertion on the late arrival
-----------------------------------

The figures script (commit with this record) judges clk_core's skew and
insertion at SS on each sink's late arrival. Before, it took the sign-off
helper's arrival, which is the midpoint of early and late. On r28's final
database:

::

  PASS clk_core at SS: late arrival skew 79.1 ps over 9565 sinks, insertion
       260.2 to 339.3 ps (at most 80.0 and 350.0)
  INFO clk_core at FF: late arrival skew 49.3 ps, insertion 157.7 to 206.9 ps

Both limits hold, with 0.9 ps of skew and 10.7 ps of insertion to spare.
Release 1.3's script gives 72.9 ps and 241.5 to 314.4 ps on the same
database, so the late arrival is 6.2 ps more skew and 24.9 ps more
insertion. With the insertion limit set to 330 ps in a scratch copy, the
new script failed on r28 ("FAIL clk_core at SS: late arrival skew 79.1 ps
..., insertion 260.2 to 339.3 ps", exit 2) and release 1.3's passed, which
shows the check judging the late arrival. No test of this stands in the
repository.
The port registers are still judged at the midpoint, which is the basis of
the sign-off's port budgets. All five interfaces are within 14.6 ps of
their mean (limit 30). ``make check-rules`` on r28 passed: no trunk wire
below M6 outside the pin windows, no shape on a kept track, and padding
clean. The other own checks were not run on r28, because ``make signoff``
stopped after the sign-off failed.

The RTL comparison
------------------

``rtl`` found 1,416 of 11,298 registers whose next states differ from the
RTL, all in the accumulator. It also noted 14 registers of the RTL with no
partner, ``total_at_low[2][0..6]`` and ``[3][0..6]``. ``equiv`` with the
synthesized netlist passed, so the layout keeps the synthesis.

The column select copies are the cause. ``total_at_low`` is an unpacked
array of four 7-bit vectors. Synthesis names its flops ``total_at_low[0..1]
[0..13]``, numbering the 28 bits in rows of 14, so ``[0][7]`` holds column
1's bit 0. ``total_at_high`` keeps its own shape, ``[0..3][0..6]``. The
comparison pairs registers by name. The four copies are equal in function,
so it cannot tell them apart by behaviour either. The totals that they
select then compare against the wrong partners.

The same naming comes from release 1.3's RTL. On this machine, ``signoff
run --only rtl`` on the synthesis and floorplan of commit c0aa524 passed
(6 of 6). The same run on r28's synthesis and floorplan failed as r28 did.
The two RTLs differ only in the slave, so how the comparison pairs the
copies depends on the rest of the netlist.

Commit 5451b54 holds each column's copies in a generate block of their own
(``g_select[c].at_low``, ``at_high``), so that their flops carry names with
one meaning. On its synthesis and floorplan, ``signoff run --only rtl``
passes (6 of 6). ``--only design,bench,coverage,mutants`` passes with the
same four surviving mutants, and ``make accumulator-test`` passes. The
layout of that RTL is the next run.

What was not run
----------------

- The own checks after the sign-off on r28, but check-figures and
  check-rules (above).
- The trial ECO's sign-off, with its ``frozen`` exception narrowed to the
  three spare flops that it uses and its cell goals at 0. Its patch applies
  to the design's RTL, which now holds the slave's mend, while its base is
  still release 1.3's database, so the patch would carry the mend too. It
  waits for a released 1.4 base.
- ``--record`` and ``--release``.
