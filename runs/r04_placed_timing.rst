r04 Placed timing within 5% of the period
=========================================

Three runs of ``make place`` with 6 threads closed placed timing at SS to
within the plan's 50 ps. All three synthesize to LVT and RVT with one area
pass of ABC and repair setup after the first legalization. Timing is at
SS with ideal clocks, 110 ps of setup uncertainty and 5% derates.

====== ========= ============ ========== =========== ======== ======== =====
Run    Commit    Change       clk_core   clk_core    failing  placed   SLVT
                              WNS (ps)   TNS (ps)    ends     cells
====== ========= ============ ========== =========== ======== ======== =====
run04  fd15fe5   repair,      -89.7      -246.7      12       71,649   3.7%
                 10 passes
run05  fd15fe5   repair with  -89.7      -97.9       2        71,866   4.7%
                 20 ps margin
run06  cdfe64c   lever bounds -10.5      -28.5       3        70,551   4.1%
                 per pass
====== ========= ============ ========== =========== ======== ======== =====

``clk_fab`` (+339 ps) and ``clk_noc`` (+240 ps) have wide margins, and the
worst hold before the tree is +11.7 ps.

Diagnosis
---------

In run04 and run05 the worst endpoint was the reject flag of the transform's
output register::

    u_core.u_front.u_transform.carry_x1[6]$_DFF_P_/CLK
    ...                                    XNOR2x2 AO211x2 AOI21x1 OA31x2 ...
    u_core.u_front.u_transform.out_point[147]$_DFF_P_/D   867   957   -90 (VIOLATED)

Bit 147 of the transformed point is ``reject``. Its path ran through the
40-bit final add of the carry-save sums, the subtraction of ORIGIN and two
compares against LEVER_LIMIT. Repair with a margin left the path where it
was, because every cell on it was already sized. The transform now makes
the bounds ORIGIN + LEVER_LIMIT and ORIGIN - LEVER_LIMIT once per pass and
compares the voxel coordinate with them, which is exact wherever the range
check passes.

In run06 the three misses are interpolator outputs (``out_distance``)
ending the z lerp's final add, at -10.5 ps or better.

Size and utilization
--------------------

========================== ========== ============
Unit (synthesis of run06)  Cells      Area (um2)
========================== ========== ============
pose transform and input   11,146     1,557
voxel fetch                10,480     1,686
interpolator               8,855      1,217
residual and Jacobian      11,686     1,541
MAC columns and totals     16,626     2,373
result output              714        100
fabric side and crossings  5,188      768
NoC pass-through           1,168      196
total                      65,959     9,446
========================== ========== ============

The die is 311.04 x 156.60 um, the core 308.88 x 154.44 um, and the macro
row leaves a 21.84 um north band and a 48.60 um south band. Utilization is
48.0% at the floorplan and 49.3% placed. The 34 scan chains hold 11,127
flops, at most 360 a chain. The floorplan check passes on run06.

The placed design has 70,551 cells against the plan's estimate of about
50,000. N = 4 is the lowest value that the range allows, so no choice of N
comes nearer; the plan's estimate missed mainly the scan flops (11,127),
which in ASAP7 have only an inverted output, and the multipliers.

Stage times on 6 threads: synthesis 104 s, floorplan 14 s, power grid
91 s, placement 407 s.

Not checked here: hold after the tree, routing, IR drop and the rest of the
sign-off, which follow in the next pass.
