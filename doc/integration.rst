Integration notes
=================

Waiuku-ICP is delivered as one hard block, ``waiuku_icp``, and the SoC has
one instance of it. This note gives what the chip level must provide and
what it can rely on. The figures measured on the layout are collected in
one table below, so that a later run can replace them in one place. They
are those of run r32, a ``make signoff`` from a clean checkout whose
build is release 1.6's (signed off by the release run on it), whose
database and GDS are the ones that its sign-off read (the hand-off lists
their SHA-256 sums).

Hand-off
--------

``make handoff BUILD=<build folder>`` collects the hand-off from a finished
build into ``<build folder>/handoff`` (``HANDOFF=`` names another folder).
It runs no flow stage. Every view is then read back once in a fresh
OpenROAD or OpenSTA session, and the target fails when one does not load.

=========================== ==================================================
File                        Contents
=========================== ==================================================
``waiuku_icp.odb``          routed database with fill
``waiuku_icp.gds``          layout, the SRAM cells left empty
``waiuku_icp.lef``          abstract: pins, obstructions by layer, kept tracks
                            open on M6 and M7
``waiuku_icp.v``            gate netlist, taps included and fill left out
``waiuku_icp_SS.lib`` ...   timing model at SS, TT and FF, mode ``func``
``waiuku_icp_SS.spef`` ...  parasitics at SS, TT and FF
``waiuku_icp_func.sdc``     the block's constraints in mode ``func``
``waiuku_icp_shift.sdc``    the block's constraints in mode ``shift``
``noc_pin_order.txt``       NoC-edge pin order, as generated from the database
``reports/``                rule check, clock insertion per corner, read-back
``MANIFEST``                SHA-256 of every file above
=========================== ==================================================

Each Liberty view is written in an OpenROAD session of its own, because
with several corners loaded the fast model takes the slow delays and would
hide hold misses at the chip level. The views are timed without the
inputs' driving cell, since ``write_timing_model`` adds the clock port's
driver to every arc. The SDC views are written from the committed
constraints and keep the driver. ASAP7 has one set of RC rules, so one
extraction serves all three corners and the three SPEF files are the same.
Paths through the SRAM macros rest on their typical-only model with a 10%
derate.

Figures of the current run
--------------------------

Clock insertion is measured from the clock port, with the ideal edge that
the Liberty views assume there, to the rising clock pin of every register
and SRAM. Each sink is taken midway between its early and late arrival, on
the hand-off's SPEF, in the session that writes the corner's Liberty view
(``reports/clock_insertion_<corner>.txt``). Balance the chip-level tree to
these figures, which match the Liberty views.

The sign-off's ``clocks`` check reads a later mean at SS, 287.5 ps on
``clk_core``, 179.1 ps on ``clk_fab`` and 185.2 ps on ``clk_noc`` for run
r32, because it includes the ``BUFx2_ASAP7_75t_R`` driver of the SDC and
averages the port registers alone. The project's figures script judges
the specification's 80 ps skew and 350 ps insertion limits on each sink's
late arrival, with that driver at the port and the constraints' 5% late
derate: 60.1 ps and 273.8 to 333.9 ps at SS on run r32.

========================================= ================== ========== =====================
Figure                                    Value              Run        Source
========================================= ================== ========== =====================
clk_core insertion at SS, min/mean/max    240.3/273.4/296.1  r32        hand-off, OpenSTA
clk_core insertion at FF, min/mean/max    151.2/173.6/191.0  r32        hand-off, OpenSTA
clk_fab insertion at SS, min/mean/max     141.9/164.0/193.3  r32        hand-off, OpenSTA
clk_fab insertion at FF, min/mean/max     85.3/99.7/118.3    r32        hand-off, OpenSTA
clk_noc insertion at SS, min/mean/max     167.7/175.8/182.7  r32        hand-off, OpenSTA
clk_noc insertion at FF, min/mean/max     118.0/125.0/130.9  r32        hand-off, OpenSTA
port registers from their mean at SS      core 13.4,         r32        sign-off ``clocks``
                                          fab 26.4, noc 8.1
``fill_`` registers from their own mean   18.0               r32        figures script
setup slack at SS, func                   +13.6              r32        sign-off
hold slack, worst mode and corner         +4.0               r32        sign-off
power at the workload (estimate)          62.5 mW, SRAMs     r32        sign-off ``power``
                                          41.2 mW
static IR drop, VDD (estimate)            1.01% (7.1 mV)     r32        sign-off ``ir``
static IR drop, VSS (estimate)            0.53% (3.7 mV)     r32        sign-off ``ir``
chip share of the 3% at the pins, VDD     1.99% (13.9 mV)    r32        3% less the block's
chip share of the 3% at the pins, VSS     2.47% (17.3 mV)    r32        3% less the block's
scan chains, flops per chain              core 341 to 342,   r32        scan shift on the final database
                                          fab 274 to 275,
                                          noc 294
========================================= ================== ========== =====================

Times are in ps. The drops are fractions of the 0.70 V supply at TT. Power
and IR drop are estimates, because the SRAM power comes from their
typical-only Liberty.

Clocks
------

``clk_core`` (1.0 GHz), ``clk_fab`` (400 MHz) and ``clk_noc`` (1.0 GHz) are
asynchronous to each other. The block has its own tree for each, rooted at
its clock pin on the south edge. The chip level balances its tree to the
block's clock pin with the mean insertion of the table, at SS for setup
and at FF for hold. The Liberty views carry the same delays as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin.

Port timing
-----------

Every budget below counts from the mean clock arrival at the block's
registers of the interface's clock, and applies to both directions. The
SDC views give this reference point as the register clock pin nearest the
mean at every corner (``-reference_pin``), which was chosen on the
extracted tree. The Liberty views give the same ports against the block's
clock pin, with the insertion delay inside. So when the chip level delivers
the clock to the block's pin one mean insertion before its own registers,
the outside budgets hold as written.

=========== =========== ==================================================
Interface   Clock       Outside the block
=========== =========== ==================================================
``pt_*``    clk_core    400 ps
``fill_*``  clk_core    500 ps
``res_*``   clk_core    450 ps
``ahb_*``   clk_fab     1,100 ps
``noc_*``   clk_noc     500 ps
=========== =========== ==================================================

Inputs are characterized with a ``BUFx2_ASAP7_75t_R`` driver and outputs
with a 4 fF load. The port registers sit within the spread of the table
around their clock's mean. The sign-off holds them within 50 ps (125 ps for
``clk_fab``), and the plan within 30 ps of each interface's own mean.
The reset ports and ``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode`` carry no functional budget.

Resets
------

- ``rst_core_n`` and ``rst_fab_n`` are active low and can be asserted
  asynchronously, together, in any order and at any time. Each enters a
  two-flop synchronizer on its own domain's ungated clock.
- Each reset must be held low for at least 16 cycles of ``clk_fab``
  (40 ns) with all three clocks running, which covers both synchronizers
  and the handshakes that a reset abandons.
- A transfer addressed in the first few ``clk_fab`` cycles after
  ``rst_fab_n`` rises gets wait states, not an error.
- There is no NoC reset. The two stages each way flush in two ``clk_noc``
  cycles, so ``noc_flit_out`` and ``noc_credit_out`` are defined two cycles
  after the neighbours drive defined values.
- In scan modes (``test_mode`` 1) the reset ports act directly on every
  register, so the tester controls reset.

Scan
----

Chains run from ``scan_in[i]`` to ``scan_out[i]``. Each lies inside one
clock domain and holds at most 360 flops, under the tester's limit of 400.
The flops are ASAP7 SDFH cells, whose only output is inverted, so the
shifted data is inverted once at each flop.

======== ========= ================================================
Chains   Domain    Package constant
======== ========= ================================================
0 to 27  clk_core  ``SCAN_CHAINS_CORE``
28 to 31 clk_fab   ``SCAN_CHAINS_FAB``
32 to 33 clk_noc   ``SCAN_CHAINS_NOC``
======== ========= ================================================

Shift runs with ``test_mode`` and ``scan_en`` at 1 and all three clocks at
100 MHz, with 4 ns of input and output budget outside the block against
each chain's clock, as in ``waiuku_icp_shift.sdc``.

Power
-----

The supply pins are straps on M9, each 1.6 um wide and running from
y = 1.071 um to y = 155.529 um. VSS has 15 straps with their left edge at
x = 4.28 + 21.6 k um (k = 0 to 14), and VDD has 14 at x = 15.08 + 21.6 k um
(k = 0 to 13). The abstract obstructs the rest of M9, so the chip's grid
lands on the straps from above.

The block's static drop is measured with ideal supplies at these pins.
Drops add up in the hierarchy, so the chip's grid may drop at most the
rest of the chip's 3% at the block's pins, at the block's workload current.
Both shares are in the table.

Routing over the block
----------------------

- M1 to M5 belong to the block, and M8 and M9 carry its power mesh. The
  abstract obstructs them over the whole block, except at the pins, which
  are opened by one minimum spacing.
- On M6 and M7, track k of the platform's grid, counted from 0 at the die
  origin, is kept for top-level routes when k mod 5 is 4. These are the
  M6 tracks at y = 0.272 + 0.320 j um (j = 0 to 488) and the M7 tracks at
  x = 0.272 + 0.320 j um (j = 0 to 971).
- The abstract leaves each kept track open for a minimum-width wire with
  minimum spacing each side (0.096 um), and obstructs the rest of M6 and
  M7. Its metal obstructions carry ``DESIGNRULEWIDTH`` of a minimum wire,
  because the rules check holds every shape of the block out of that
  channel with the spacing its own width needs.
- A top-level route crosses straight over the block on one kept track, or
  turns from a kept M6 track to a kept M7 track at any crossing.
  ``make check-crossings`` places the technology's default VIA67 at each of
  the 475,308 crossings and finds no pin or obstruction of the abstract on
  M6, V6 or M7 within minimum spacing of its cut or enclosures (run
  r32's abstract, among the own checks). The via fits with no margin,
  because its enclosures extend only along the tracks. End-of-line and
  corner spacing are not checked.
- Every other route and every top-level cell keeps out of the block's
  outline.

``write_abstract_lef -bloat_occupied_layers`` obstructs the whole of M6 and
M7, and the default bloated abstract still covers 488 of the 489 kept M6
tracks and 457 of the 972 kept M7 tracks (run r07). The openings are
therefore cut into the whole-layer abstract by ``scripts/abstract_lef.py``.
The read-back checks on the abstract that no
kept track is under an obstruction and that obstructions and channels
together cover M6 and M7.

NoC pin order
-------------

Bit i of ``noc_flit_in`` enters on the west edge and bit i of
``noc_flit_out`` leaves on the east edge at the same height, and so do bit
i of ``noc_credit_out`` (west) and ``noc_credit_in`` (east), so the SoC
route runs straight through. All 584 pins are on M4, 0.24 x 0.024 um at
the die edge. ``doc/noc_pin_order.txt`` gives each pin with its edge,
layer and centre. It is generated by ``scripts/pin_order.tcl`` from the
routed database (``make noc-pin-order``). ``make handoff`` checks it
against the rule above and against the order generated from the database
being handed off, and fails on any difference.

Spare cells
-----------

The block holds 65 groups of spare gates and 21 spare scan flops in its
base layers for metal-only fixes (specification, ECO provision).
``doc/spare_list.txt`` gives every spare with its type, instance, place
(centre, um) and state, and each flop's clock. It is written by ``make
spare-list`` from the final database, at present run r32's.

=============== ====== =================================================
Type            Count  Note
=============== ====== =================================================
``INVx2``       130    two a group
``BUFx2``,      65     one a group each
``NAND2xp5``,
``NOR2xp33``,
``NAND3xp33``,
``NOR3xp33``,
``NAND4xp25``,
``AOI21xp5``,
``OAI21xp5``,
``AOI22xp5``,
``OAI22xp5``,
``XOR2xp5``
``SDFHx1``      21     15 on ``clk_core``, 2 on ``clk_fab``, 4 on ``clk_noc``
=============== ====== =================================================

A spare gate's inputs are on its group's tie-low cell (``spare_gN_tie``) and
its output is open. A spare flop has D on its own tie cell, its clock on
its domain's tree and SI and QN in a scan chain of its domain. The gates and
the tie cells and nets are dont_touch.

Metal-only ECO on the released base
-----------------------------------

A change goes in a folder of its own under ``eco/``, as ``eco/trial``
does: the RTL change as ``rtl.patch`` (``patch -p1`` against ``rtl/``), a
bench for it, and a sign-off configuration with the same limits and a
``[frozen]`` table. Then::

   make metal-eco-signoff ECO=eco/NAME ECO_BASE=<base build folder>

The base folder must hold the release's ``final.odb``, ``final.def`` and
``final.v``, which must match ``eco/base.sha256``; the stage stops on any
other. With no base, the stage builds it again from the commit that
``eco/base_commit`` names, in ``build/base``, and checks the digests. Run
r30 took 1 h 45 min to its GDS at 8 threads, beside a CI run for part of
that time. The stage patches the RTL of the checkout that runs it, so it
must run at a commit whose RTL is the base's. The base of ``eco/trial``
is release 1.4's build, and its stage runs at commit 26b25c5. The patched database,
DEF, GDS and netlist are written to ``build/eco/NAME/flow``, with the spares
used, the nets rerouted and each layer whose wires changed under
``reports/``. The stage stops on a setup miss that needs a pin swap or a
spare buffer by hand, and on any fix that would need a base-layer change.

Open items
----------

None for integration of the base. Release 1.6 (run r32 and the release run
on its build) is signed off, and every own check passed on r32's final
database, the spare check and the rules check among them: all 337
clock-trunk nets lie on M6 and M7 outside their pin windows (4,021 um on
M6 and 3,475 um on M7), and no shape stands on or within spacing of a kept
track. The metal-only ECO stage has not yet produced a change that signs
off: the trial's sign-off on release 1.4's base (run eco4) failed on slew,
corner spacing, the cell goals and the record (the trial's records give
each cause). An ECO made with the stage must pass its own sign-off before
its GDS is used. The project's pending list keeps the trial and the
argument about four surviving mutants of the sign-off's mutant run.
