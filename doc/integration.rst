Integration notes
=================

Waiuku-ICP is delivered as one hard block, ``waiuku_icp``, with its routed
database, GDS, LEF, Liberty, netlist, SPEF and SDC. The SoC has one instance.
This note lists what the chip level must provide and what it can rely on.

Clocks and resets
-----------------

- ``clk_core`` (1.0 GHz), ``clk_fab`` (400 MHz) and ``clk_noc`` (1.0 GHz) are
  asynchronous to each other. The block has its own trees, rooted at the
  clock pins on the south edge.
- ``rst_core_n`` and ``rst_fab_n`` are active low and may be asynchronous.
  Each must be held low for at least 16 cycles of ``clk_fab`` (40 ns) with all
  three clocks running. They may be asserted in any order and at any time.
- There is no NoC reset. The neighbours must drive idle flits during their own
  reset, and the two stages flush in two cycles.

Port timing
-----------

The budgets outside the block are those of the Waiuku-ICP requirements, and
apply to both directions of an interface.

=========== =========== ==================================================
Interface   Clock       Outside the block
=========== =========== ==================================================
``pt_*``    clk_core    400 ps
``fill_*``  clk_core    500 ps
``res_*``   clk_core    450 ps
``ahb_*``   clk_fab     1,100 ps
``noc_*``   clk_noc     500 ps
=========== =========== ==================================================

The delays count from the mean clock arrival at the block's port registers,
which are balanced within 30 ps of that mean. Inputs are characterized with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load.

NoC pass-through
----------------

The 288-bit link and its 4-bit credit return cross the block with exactly two
register stages each way. Bit i enters on the west edge and leaves on the east
edge at the same height, so the SoC route can run straight through. The pin
order is written by the flow as a report of the placed database.

Routing and power
-----------------

- Signals use M1 to M7, and M8 and M9 carry power only. The supply pins are on
  M9.
- On M6 and M7, every track k with k mod 5 = 4, counted from 0 at the die
  origin on the platform's track grid, is kept for top-level routes. The block
  has no shape on these tracks or within spacing of them.
- The static drop inside the block is at most 3% of the supply on each rail.
  The chip level must hold its own share of the drop, because the two add.

Test
----

- In scan modes ``test_mode`` is 1, and the reset ports act directly on every
  register, so the tester controls reset.
- Scan chains: ``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain
  and at most 360 flops. Chains of the core come first, then the fabric, then
  the NoC (``SCAN_CHAINS_CORE``, ``SCAN_CHAINS_FAB`` and ``SCAN_CHAINS_NOC``
  in the package). The flops are ASAP7 SDFH cells, whose only output is inverted, so
  the shifted data is inverted once at each flop.
- Shift runs at 100 MHz with 4 ns of input and output budget outside the block.
