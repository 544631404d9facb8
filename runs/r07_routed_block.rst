r07 Routed block with the fixes of r06
======================================

The flow ran from synthesis to GDS in ``build/run07`` on 8 threads, with
the fixes of run r06: mesh vias only under M8 bars, the ``scan_en`` tree,
the shift-mode hold session, and the port-register balance. The RTL and the
synthesized netlist are those of run r04, so the outline is the same.

===================== =========== =====================================
Stage                 Time (s)    Result
===================== =========== =====================================
synthesis             99          65,949 cells
floorplan, power grid 12, 75      6,272 mesh via stacks (340 fewer)
placement             765         71,070 cells, clk_core -10.5 ps
clock tree            624         12.3 ps setup, 3.9 ps hold, 9,207 hold buffers
shift-mode hold       177         -80.5 ps to +0.4 ps, 3,356 buffers
global route          263         no overflow, +5.1 ps setup, +4.6 ps hold
detailed route        1,567       one marker, as in r06
===================== =========== =====================================

On its own extraction the routed block has +21.2 ps of setup at SS and
-2.5 ps of hold at FF on 25 endpoints.

Sign-off
--------

The whole ``signoff run`` took 33 minutes on 6 threads. Beside the function
group, it passed placement, macros, grid, antenna (no rules in the kit),
power (87.6 mW), ir (VDD 1.43%, VSS 1.08%), drc (31,880 markers, all in
rules that stock blocks break too), lvs, gatesim, equiv, rtl, structure,
crossings, corners, parasitics, sdc, constrained, exceptions and goals.
The port-register check of ``clocks`` now passes. These stay open:

============ ==============================================================
Check        Finding
============ ==============================================================
routing      the M4 marker beside ``u_dir1`` of r06
slack        hold -2.5 ps at FF in func (6 endpoints); -27.8 ps in shift,
             from ``rst_fab_n`` to its synchronizer and ``scan_in[30]``
clocks       76.7 ps of clock slew at TT on 46 pins (limit 60 ps), below
             BUFx16f drivers whose registers spread along the bank row
electrical   1.28 ns of slew at SS on the 22 second-level ``scan_en``
             buffers, which the port drives across the die
record       no row in ``runs/signoff.csv`` before this run
============ ==============================================================

The rules script found no shape near a kept track (54,229 shapes on M6 and
M7) and no padding violation (18,926 padded cells), and 31.5 um of trunk
wire in 49 pieces below M6 beyond the pin access.

Repair on the routed database
-----------------------------

The ``eco`` stage was written to extract the routed wires, repair hold at both corners,
give each test input a root buffer beside its port, legalize the new
cells, and route the changed nets incrementally. Three faults were found
on the way and mended. Extraction in the same session dropped the router's
patches, so three nets broke (``checkConnectivity``), and extraction now runs
in a session of its own that writes only the SPEF. An incremental global
route without the route stage's layer settings ran for over 20 minutes, and
the ECO session now sets the same layers and adjustments. A global padding
for the new cells made check_placement fail on the routed cells, and it is
reset after legalization.

One fault was not mended. With nine hold buffers and the two root buffers,
the incremental detailed route stopped each time on
``u_table.entry_key[126]/SE`` without an access point (DRT-1231), whether
the routed cells were locked during legalization or not, and whether the
nets of the cells beside the new ones were rerouted or not. A retry that
rerouted that instance's nets went on to route the whole block and was
stopped. The repair is switched off in ``flow/settings/eco.tcl``, so the
stage only extracts and reports, and the database signed off here is the
routed one, with the hold, shift-hold and ``scan_en`` findings above.
