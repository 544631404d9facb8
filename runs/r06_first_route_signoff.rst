r06 First routed database and sign-off run
==========================================

The global route of run r05 (commit ff2e8b9) was taken through detailed
routing, fill and the GDS merge on 8 threads, and then through the whole
sign-off command in three parallel parts (layout and timing, decks, logic).
This was the first time every check ran on a routed database.

Detailed routing took 30 minutes and peaked at 14.7 GB. It converged from
15,150 violations after the first pass to one, which stayed to the last
pass: an M4 spacing marker between ``u_dir1``'s obstruction and the pin
access of ``u_dir0.read_data[0]``.

Sign-off
--------

These checks passed on the routed database: placement, macros, grid,
antenna (the kit has no rules), power, ir, lvs, gatesim, equiv, rtl,
corners, parasitics, sdc, constrained and exceptions. Structure and
crossings passed once the reserved point bits and ``HTRANS[0]`` were listed
as unread inputs and the crossings were listed by scheme. These failed:

============ ==============================================================
Check        Finding
============ ==============================================================
electrical   11,232 ``SE`` pins at 383 ns of slew: ``scan_en`` had no buffer
slack        hold -15.7 ps at FF (206 endpoints, SRAM ``wd_in`` worst);
             shift hold -89 ps at SS from ``scan_in[6]``
clocks       port registers of ``clk_core`` 57.0 ps from their mean (limit
             50 ps at SS, 48 of 340 over); clock slew 103.8 ps at TT
             (limit 60 ps) on 46 pins
routing      the one M4 spacing marker above
drc          98 M8 minimum-area errors at the core's east and west ends
============ ==============================================================

Setup at SS was +13.3 ps. The rules script found no shape near a kept
track (55,411 shapes on M6 and M7) and no padding violation, but 28.3 um of
trunk wire in 38 pieces below M6, beyond the pin access of the trunk
buffers. The figures script gave 3.8% SLVT and a 48.4% starting
utilization.

Causes and fixes
----------------

- The M5-to-M8 via stacks were placed where each M5 strap crosses the row of
  an M8 bar, but the bars end short of the core's sides, so 340 stacks near
  the sides had no M8 above them. The stacks now stand only under a bar.
- ``scan_en`` is held by case analysis in the flow, so no repair buffered
  it. The place stage now builds a tree of BUFx4 (24 loads each, 519
  buffers in two levels).
- Shift mode was never repaired, because functional mode leaves the scan
  inputs and every SI pin untimed. A session of the shift mode now repairs
  hold after the tree.
- The port registers' spread and the clock slew are handled in the clock
  stage, below.

Balancing every branch
----------------------

The tree builder pads branches with delay buffers to meet the latest branch
and misses by up to 140 ps, since it balances on its own estimates. In two
trial runs (cts_b1, cts_b2) its 57 delay buffers were taken out and every
clk_core branch was delayed in measured steps at SS. Skew at SS fell from
188 ps to 47 ps, but insertion stayed at 462 ps, set by the 1,792 registers
of the totals. At FF the same tree had up to 145 ps of skew, because the
delay buffers shrink with the corner and the long trunk wires do not.
Functional hold repair then needed 10,426 buffers and shift hold more than
4,518. The stock tree was kept, and only the 14 branches that hold port
registers are delayed now, to within 20 ps of the latest port register.

With extracted wires, run r05's clk_core arrives at 271 to 401 ps at SS, so
neither the 80 ps skew nor the 350 ps insertion delay is met by the stock
tree.
