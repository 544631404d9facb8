Release 1.4 candidate with the generate-block select (runs r29t and r29)
=======================================================================

Run r29t: the tree stage with the early-tail lift
-------------------------------------------------

Run r28's clk_core skew, judged on each sink's late arrival at SS, was
79.1 ps against the 80 ps limit, set by ten sinks below 272 ps where the
latest was 339.3 ps. Commit e256bfb lets the tree stage's balance lift a
leaf or clock gate whose earliest sink lies more than 62 ps below the
clock's latest sink (specification, Clocking). Run r29t is that tree stage
(``make .../cts.odb`` on 4 threads) on run r28's placed database:

========================================= ========== ==========
Tree stage, on placement estimates        r28        r29t
========================================= ========== ==========
delay buffers of the balance              19         41
clk_core skew after legalization (ps)     77.7       61.6
hold buffers                              1,902      1,873
setup slack, func at SS (ps)              +19.0      +17.8
cells                                     74,161     74,154
========================================= ========== ==========

The balance log of r29t: "balance target 326.2 ps, tail below 287.3 ps
lifted", round 1 37 buffers (272.6 to 349.3 ps became 286.3 to 349.3 ps),
round 2 four, round 3 none.

Run r29: ``make signoff`` of e256bfb, stopped after global routing
-------------------------------------------------------------------

Run r29 is ``make signoff`` on 8 threads of commit e256bfb (the RTL of
5451b54, whose accumulator declares its select copies in a generate block
a column) from a clean clone. It was stopped in detailed routing, because
its cell area could not meet the 11,300 um2 goal.

=========================== ============ ============
Stage (flow report)         r28          r29
=========================== ============ ============
synthesis, cells (um2)      9,239.0      9,372.7
placement, setup (ps)       +17.3        -45.4 (559 failing)
placement, cells (um2)      10,986.1     11,144.3
tree stage, setup (ps)      +19.0        +11.4
tree stage, cells (um2)     11,235.0     11,385.5
global route, setup (ps)    +8.0         +5.1
global route, cells (um2)   11,255.2     11,409.4
global route, overflow      0            0
=========================== ============ ============

r28 ended at 11,258 um2 of cell area at sign-off, 3 um2 above its global
route, so r29 would have ended near 11,410 um2. The synthesis report by
module shows where the 133.7 um2 came from: the jacobian's three
``carry_save_multiplier`` instances grew from 267.0 to 310.9 um2 each
(+131.7), ``pose_transform`` by 13.9, the fabric registers by 6.7, and
the accumulator, whose RTL changed, fell by 18.2. The multipliers' RTL did
not change. Two more scratch syntheses show that the mapper's result
follows the order of the netlist it reads: bc0c4ff's RTL gave 9,239.0 um2
again and e256bfb's 9,372.7 again, and e256bfb's with Yosys ``sort``
before the mapper gave 9,290.4, with the multipliers at 270.0.

r29's tree stage, with the tail lift, estimated a skew of 59.9 ps after
legalization (before the balance 67.4 ps; 24 and 1 delay buffers in two
rounds).

What followed
-------------

Commit 5cbae51 takes the accumulator back to bc0c4ff's RTL and mends the
RTL comparison in synthesis instead. Memory inference packs
``total_at_low`` into two 14-bit words, and synthesis now renames each flop
of that array after its register (``total_at_low[w][b]`` becomes element
2w + b / 7, bit b mod 7) after mapping. Its netlist has the same 63,774
cells and the same connections as run r28's synthesis, and only those 28
flops' names differ (a script compared the two netlists instance by
instance, names aside). ``signoff run --only rtl`` on its synthesis and
floorplan passed, 6 of 6 (157 s). With the array's element count set to
3 in a scratch copy, synthesis stopped: "widened array total_at_low of
mac_accumulator$...: 28 flops found, not 21". Run r30 is the layout of
that commit.
