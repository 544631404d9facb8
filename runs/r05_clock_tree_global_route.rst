r05 First clock tree and global route
=====================================

The placed database of run06 (run r04, commit cdfe64c) was taken through
the new ``cts`` and ``route`` stages on 6 threads. Clock tree synthesis took
302 s and the route stage about 4 minutes before detailed routing started.

========== =========== ========== ============ ==========
Clock      Stage       Setup SS   Hold FF      Failing
                       WNS (ps)   WNS (ps)     (setup, hold)
========== =========== ========== ============ ==========
clk_core   cts         +12.1      +3.8         0, 0
clk_fab    cts         +419.2     +6.2         0, 0
clk_noc    cts         +274.7     +8.3         0, 0
clk_core   groute      -27.2      -8.0         66, 39
clk_fab    groute      +374.4     -1.1         0, 1
clk_noc    groute      +277.0     +14.1        0, 0
========== =========== ========== ============ ==========

Global routing has no overflow (usage 18%, M2 33%, M3 31%, M4 20%, M6 20%),
and none of the 326 trunk nets has wire below M6. Hold repair after the
tree added 9,398 buffers, so the block has 81,136 cells after the tree.

Clock tree
----------

Over 9,466 register and SRAM clock pins at SS, clk_core has 309.5 to
430.0 ps of insertion delay (target 350 ps) and 120.4 ps of skew (target
80 ps). Registers behind clock gates arrive 50 to 100 ps after ungated ones,
which is most of the skew. The port registers of ``pt_`` (35.7 ps at SS)
and ``fill_`` (59.1 ps) spread over the 30 ps window, because the fill data
registers sit behind the beat clock gate while ``fill_ready`` is on an
ungated leaf. ``res_`` and both NoC columns are within 9 ps.

Two fixes were made within this run. The SRAM clock pins first hung on a
register leaf up to 56 um away, which put them last, so each SRAM now has a
leaf buffer of its own. The root buffers were moved to the clock pins,
because the port's BUFx2 driver took 67 ps to reach a root in the middle of
the tree. Insertion went from 356-510 ps to 309-430 ps.

Open
----

- Skew, insertion delay and the pt and fill spreads need the gated branches
  balanced and useful skew on the port leaves.
- The route stage does no repair after global routing.
- ``scan_en`` has a fanout of 11,232 with no buffer, because port buffering
  skips inputs under case analysis.
- Detailed routing was started and had not finished at the end of this
  record (2,265 violations at 50% of its first pass).
