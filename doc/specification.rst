Waiuku-ICP specification
========================

Waiuku-ICP is the point-to-surface registration engine of the headset SoC.
It takes depth points, maps each one into a voxel grid with the frame's pose,
reads the eight voxels around it from a brick pool, interpolates the signed
distance and its gradient there, and accumulates the 6x6 normal equations of
point-to-plane ICP. The SoC solves the system after each pass and commits the
next pose. The block also carries the NoC's camera-to-cache link across the
die without decoding it.

The block is one flat level, ``waiuku_icp``, in ASAP7. The core closes at
1.0 GHz at SS (0.63 V, 100 C). What is seen at the ports and registers,
including the exact arithmetic, is in the interface note (Waiuku-ICP
interface). This note gives the structure, the clocking, the floorplan and the
budgets, with the main sizes derived.

Data flow
---------

Every unit below runs on ``clk_core``. Points enter in the north, results
leave in the south, and the brick pool sits in a row of macros between them.

============================ ===============================================
Unit                         Function
============================ ===============================================
point input                  skid buffer on ``pt_*`` beside the north pins
pose transform               p' = R p + T, voxel index, fraction and lever arm
pose-per-pass sequencing     pending and active pose, head handshake
brick resolve                distinct brick keys, recent-brick table
directory walk               DIR0 head, DIR1 chain, one step a cycle
point queue                  one resolved point ahead of the pool read
bank read                    per-bank address, SRAM read, lane select
corner gather                un-permute by parity, corner registers
read buffer                  one place reserved per point before resolve
interpolator                 trilinear distance and gradient
residual and Jacobian        lever-arm cross product, shift and clamp
accumulator                  N MAC columns, 28 totals, counts and flags
result output                30 beats per pass
brick fill                   header check, 64 beats into the banks
AHB-Lite slave, registers    ``clk_fab``, shadow copies and counters
crossings                    four-phase fab/core transfers, CTRL path
NoC pass-through             two stages each way on ``clk_noc``
============================ ===============================================

An accepted point costs 28/N cycles in the accumulator, where N is
``MAC_COLUMNS``.
Every unit upstream sustains a point every two cycles when its bricks hit in
the recent-brick table, so the MAC columns set the rate. While resolve works
on a point that needs two to eight look-ups, the accumulator is fed from the
points already in the read buffer and the arithmetic stages behind it. A
point with eight keys that all miss spends about 8 walks of one to three
steps each in resolve, which those points cover for a few such points in a
row.

Point path
~~~~~~~~~~

The transform takes at most one point every two cycles and shares nothing
over more than two cycles. Its nine multiplications are 16 x 20 bits and
each one is split over two pipeline stages. A point whose voxel index is out
of range or whose lever arm is too long is marked as rejected and flows on
without a look-up, so the result counts it.

Resolve handles one brick key a cycle. A hit in the 16-entry table costs one
cycle. A miss starts a directory walk, which reads DIR0 at the hash and then
follows DIR1 one entry a cycle. The compare logic sits at the directory
macros' pins because a step is a macro read, a 39-bit compare and a next
pointer select in one cycle.

A change of WALK_LIMIT clears the table, and the walk logic sees it by
comparing the core's copy of the limit with its value one cycle earlier. The
walk in flight at that time keeps its own limit, so the clear is held in a
pending bit until the walk has ended. It then falls in the cycle where resolve
inserts that walk's brick, and the table gives the clear priority over the
insert. Resolve waits for its walk, so there is at most one walk in flight
and no look-up while the clear is pending. The clear comes from registers
through the 8-bit compare and two gates, apart from the chain step.

From the corner address register the pool read takes four cycles: the
per-bank address registers beside each bank, the macro read, the lane-select
register beside each bank, and the corner registers at the interpolator after
the un-permute. The eight corners of a point always fall into eight different
banks, so one point reads all banks in one cycle. A fill beat waits for a
cycle without a point read.

Accumulator
~~~~~~~~~~~

The 28 products are issued N a cycle by a sequencer that runs across point
boundaries. The operands of each column are registered after the select, the
column multiplies the two 22-bit signed values into carry-save form in the
next stage, and the total's saturating 64-bit add takes a third, which also
completes the product. After the last point of a pass the result output
sends 30 beats, and the MAC stage stalls until the totals are cleared. The
interface note (Waiuku-ICP interface, Throughput) gives the cost a pass.

The totals are held in place, so entry i holds the total of product i. A
one-hot register points at the N entries that the next group adds into and
moves on by N with every group or clear. It selects the N totals for the
adders, and the result is read through the same select. Each block of N
entries has its own clock gate, which is enabled only in the cycle where the
block is written or cleared, so 256 of the 1,792 total flops are clocked in a
cycle at N = 4. When N does not divide 28 a group can start at any entry, and
each entry has a gate of its own. Up to release 1.0 the totals formed a ring
that turned by N with every group. At the workload that clocked all 1,792
flops nearly every cycle, and the sign-off power of run r15 gave them 3.3 mW
of the 7.2 mW of all 11,128 flops. The select takes the flops' inverted
output directly, so the totals need no inverters.

The select lengthens the add, and two changes keep it within the cycle. The
select register is held in a copy for each half of each column (56 flops at
N = 4), since a single copy reached 256 inputs spread over all four columns.
A sum that saturates is stored as the adder gives it, with a flag beside the
entry, and is clamped where it is read, so the clamp's 64-bit select is off
the end of the add. The clamp of each column is registered one group ahead
from the next N entries, which the current group never writes.

The select copies are two one-dimensional arrays, one for the low and one
for the high half of the columns, and a block's saturation flags are one
vector. The copies of all columns are equal in function, so the sign-off's
comparison of the final netlist with the RTL can pair them only by name,
and their flops must carry their registers' names. Memory inference packs
``total_at_low`` into two 14-bit words, so synthesis names each flop of such
a widened array after its register, after mapping, so that the mapped logic
is the same as without the names. Bit b of word w, with 7-bit elements in
14-bit words, is element 2w + b / 7, bit b mod 7. The copies are not placed
in a generate block for each column, because the mapper's result for a unit
varies with the order of the netlist that it reads, and that form changes
the order and costs area in other units.

Clocks and resets
-----------------

=========== ========= ======== ===============================================
Clock       Frequency Domain   Contents
=========== ========= ======== ===============================================
clk_core    1.0 GHz   core     point path, pool, accumulator, fill, results
clk_fab     400 MHz   fabric   AHB-Lite slave, registers, crossing sources
clk_noc     1.0 GHz   NoC      two pass-through stages each way
=========== ========= ======== ===============================================

The three clocks are asynchronous to each other. The fabric and the core
exchange commits, directory commands, CTRL and status over four-phase
request/acknowledge transfers whose payload sits in registers without reset
in the source domain. Only the request and acknowledge cross through
two-flop synchronizers, and the payload is sampled one or more destination
cycles after the synchronized request, so the payload paths are bounded by a
maximum delay of one destination period instead of being timed as
synchronous paths.

Each reset port feeds a two-flop synchronizer on the ungated clock of its own
domain, and the result is applied synchronously to every register of the
domain. ASAP7 has no scan flop with an asynchronous reset, which is why the
reset is synchronous. Every clock gate is held open while its unit is in
reset, so the reset reaches registers behind gates. The gates of the
crossing registers without reset are the exception, since those registers
must keep a payload that the other side may still be sampling. In test mode
the reset ports act directly.

The status request and the pending STATUS events are the other exception.
A core reset clears neither, and only a fabric reset does. A core reset
never cuts the status handshake, so a snapshot that the fabric has taken is
always acknowledged and its events are cleared. Each event therefore sets its
STATUS bit once, and an event taken just before a core reset is not sent
again after it.

The AHB-Lite slave completes an ERROR response that has begun whatever the
fabric's internal reset does: its second cycle drives HREADYOUT high. The
reason is that ``rst_fab_n`` may fall just before an ERROR's first cycle,
and an internal reset that held HREADYOUT low in the second cycle would cut
the two-cycle response that AHB-Lite requires. The directed bench
``ahb_error_reset_tb`` covers this case.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must cover its own synchronizer, the other domain's view of it and
the handshakes that it abandons. The two-flop synchronizer and the unit copy
delay both edges of a reset alike, by two to three cycles of its own clock,
so the synchronized reset lasts at least the port's low time less one cycle.
The slowest path is a core reset seen from the fabric. Within the
synchronized reset the fabric must see it (at most two fabric cycles) and
drop a pending request (one fabric cycle), and the core must see that
request low (at most two core cycles). The port must therefore be low for at
least 3 core and 3 fabric cycles. A fabric reset needs the same with the
clocks exchanged, because the core must see it and drop the status request,
and the fabric must see that request low, before the fabric reset ends. We
set the minimum at 16 cycles of each clock for both resets. Whatever the
ratio of the clocks, that is at least 8 core cycles plus 8 fabric cycles,
which leaves more than a factor of two.

Scan and test
~~~~~~~~~~~~~

Every flop is a scan flop (SDFH) on a chain inside one clock domain, with at
most 360 flops a chain, so an ECO can add flops under the tester's limit of
400. Chains are stitched by placement. Clock gates take ``scan_en`` on their
test enable. In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and all
three clocks run at 100 MHz.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with its long side east-west, sized for 48%
starting utilization (synthesized cells plus macros over the core area). The
macros take 12,640 um2: eight ``fakeram_256x128`` of 16.72 x 84.00 um and
two ``fakeram_256x64`` of 16.72 x 42.00 um. The plan assumed about 6,000
um2 of cells. Synthesis at N = 4 gives 10,258 um2 (run r04), so the core is
(12,640 + 10,258) / 0.48 = 47,700 um2, which is 308.88 x 154.44 um, in a die
of 311.04 x 156.60 um.

The RTL is frozen, and with it the outline: the die is 311.04 um wide
(east-west) and 156.60 um high, with a 1.08 um margin around a core of
308.88 x 154.44 um. The floorplan check fails on any other die size. A
change to the RTL from here on goes through an ECO on the frozen database.

Macro row
~~~~~~~~~

The ten macros stand upright with their pins (M4, on one long edge) facing a
shared channel. They form one row in the order B0 B1 B2 B3, then D0 over D1
in one column, then B4 B5 B6 B7. Each pair faces across a channel that holds
both banks' address and lane-select registers, and the directory walk and
recent-brick table sit in the channel of the directory column. The row
height is 84 um, the height of a bank.

The row sits north of centre. The south band holds the corner gather,
interpolator, Jacobian, MAC columns, result output and the AHB slave, more
than half of the logic, so it gets more height than the north band, which
holds the point input, the transform and the fill input. The plan's 18 um
and 38 um bands scale with the core to 21.84 um and 48.60 um in run r04. The
ends of the row are left free for the NoC stages and for standard cells.

Pins
~~~~

=========== ===============================================================
Edge        Pins
=========== ===============================================================
west        ``noc_flit_in``, ``noc_credit_out``
east        ``noc_flit_out``, ``noc_credit_in``
north       ``pt_*`` west of centre, ``fill_*`` east of centre
south       ``res_*``, ``ahb_*``, clocks and resets near the centre, test
=========== ===============================================================

NoC bit i enters on the west edge and leaves on the east edge at the same
height, so the link runs straight across: on M4 outside the macro row and on
M6 over it. That order is the NoC-edge pin order of the hand-off.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails, M5 the straps, and M8 and M9 a mesh for power
only, with the block's supply pins on M9. M6 and M7 allow widths of 0.032,
0.16 and 0.288 um, and the space between two kept tracks is too narrow for a
0.16 um strap with its spacing, so M6 and M7 carry power only as
minimum-width landings of the stacked vias between M5 and M8. The drop limit
is 3% of the supply on each rail, with each 256x128 macro at 4 mW and each
256x64 at 2.5 mW.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

- On M6 and M7, track k of the platform's grid, counted from 0 at the die
  origin, is kept for top-level routes when k mod 5 is 4. The block's track
  definition leaves these tracks out, and pins, power and clock wiring avoid
  them. A shape violates the rule when it comes closer to a kept track's
  centre line than half the minimum wire width plus the spacing that the
  shape's width requires.
- Clock trunks, from the root to the last buffer level above the leaf nets,
  are routed on M6 and M7 only.
- Every scan flop and every cell with five or more signal pins has one site of
  padding on each side, set before each legalization.

Clocking
--------

In release 1.0 (run r11) ``clk_core`` reached 9,447 register clock pins
and the ten SRAM clock pins. Synthesis gave 82 clock gates on ``clk_core``
and 22 on ``clk_fab``, and one gate alone drove the 1,792 registers of the
totals, spread along the bank row. With the tree builder's own tree that
gate's branch set the latest arrival, and the gated branches came 50 to 100
ps after the ungated ones (runs r05 to r07). The tree is therefore built
from the floorplan, so that every sink sees the same stages and nearly the
same trunk wire. Release 1.1 holds the totals in seven blocks, each behind
a gate of its own (see Accumulator), and gives each SRAM a gate (see
Power): the placement of run r24, release 1.1's build, counts 120 gates
over all clocks, 10 of them for the SRAMs, and makes 911 clones (the
candidate run r19: 897). Release 1.2 (run r26) has the same 120 gates and
1,012 gate cells at sign-off (1.1: 1,031).

Leaf level
~~~~~~~~~~

Every clock gate is cloned after global placement, so that each copy drives
one compact cluster of at most 16 of its registers within 20 um. The gates
become LVT, as the clock buffers are, so that both follow the corners alike.
The ungated registers of ``clk_core`` get a leaf buffer over clusters of the
same size. Each SRAM is clocked by a clock gate of its own, which stands just
outside the macro halo on the side that its pins face and drives only the
macro's clock pin (see Power). Gates and leaf buffers are the leaf drivers. They start at the smallest size and are upsized until no
clock pin below them sees more than 62 ps of slew at SS. Scan chains keep
each leaf driver's flops together and go on to the nearest leaf, so that
most shift paths start and end on one leaf net. A leaf is divided only
where the cut between two chains of a domain falls inside it. A clone computes the same enable as its original, and
the sign-off equivalence check compares each register's clock.

Trunk and taps
~~~~~~~~~~~~~~

The ``clk_core`` port is on the south edge at x = 143.2 um. The bands lie
between the core edges and the bank row, with their middles at
y = 25.38 um (south) and y = 144.60 um (north).

========= ======================================== ==============================
Level     Place                                    Wire from the level above
========= ======================================== ==============================
root      beside the port, x = 143.2               (port)
centre    x = 145.2, y = 85.0, in the channel       about 86 um
          between bank 3 and the directory column
band      x = 155.5, in the middle of each band    70 um to either band
split1    x = 78.3 and 232.7                       77.2 um
split2    x = 39.7, 116.9, 194.1, 271.3            38.6 um
tap       x = 20.4 + 38.6 k, k = 0 to 7            19.3 um
branch    centre of its leaf drivers               within the tap's region
leaf      centre of its registers                  within the branch's group
========= ======================================== ==============================

The centre stands midway between the two band middles, so the north and
south branches have the same length. It takes the channel beside the
directory column, the one nearest the middle of the die that is at least
8 um wide. Each band tree halves the core width at each level, so every tap
point sees about 291 um of trunk wire and the same five buffers (BUFx16f,
LVT) above it.

Each leaf driver belongs to its nearest tap point. A branch buffer
(BUFx12f) drives at most six leaf drivers within 30 um, and a tap buffer
(BUFx12f) at most eight branch buffers, so that a busy tap point holds
several tap buffers side by side. Both loads stay under 40 fF, where a
BUFx12f is within 1 ps of a BUFx16f, with the same input capacitance and
27% less internal power. Release 1.0 used BUFx16f at both levels. A single tap buffer with 18 branch buffers made its
region 23 ps late (run t1). The leaf drivers in the macro-row channels go
to the nearer band, so a channel can be split between the north and the
south tree, which share only the root and the centre.

The trunk nets are every net from the root to the inputs of the leaf
drivers. They are routed on M6 and M7 only, at minimum width with double
spacing, and their pins are clear of the kept tracks as every other shape
is. The detailed router weighs route guides only in its first pass, and in
runs r09 and r11 it joined close trunk pins on M3 and changed M6 tracks on
M5 (44.7 and 64.4 um below M6). The trunks are therefore routed alone
before every other net, with M2 to M5 blocked outside a 0.7 um window
around each trunk pin. A trunk that still runs below M6 outside its own
windows, or that a marker names, is routed again in rounds, with blockages
around its guides and holes at its own pins only, until none is left. The
full detailed route and the ECO route then take the trunks' guides away,
and the router leaves a net without guides as it is, so the trunks reach
the final database as the trunk stage routed them. Leaf nets, from the
leaf drivers to the registers, are routed on M2 to M5. The port-register balance after the tree may add a buffer to a leaf
net that holds a port register, and that leaf then has one stage more.
The same step lifts the early tail of ``clk_core``: a leaf or clock gate
whose earliest sink lies more than 62 ps below the latest sink of the
clock gets a delay buffer, round by round, as long as its own latest sink
stays within 3 ps of that latest sink. The reason is that skew is judged on
each sink's late arrival, so a few early sinks set it as surely as the
latest ones.

Budget
~~~~~~

The limits are 350 ps of insertion and 80 ps of skew at SS over every
register and SRAM clock pin. The tree stage judges them on placement
estimates, with clock wire at the 19 ohm/um of M5. The trunks route on M6
and M7 (12 ohm/um), and the stock tree of run r07 lost 20 to 25 ps of
insertion and gained 5 ps of skew from the tree stage's estimate to the
extracted wires. The levels share the limits as follows, at SS.

=================== ========= =====================================================
Part                Budget    Basis
=================== ========= =====================================================
port to tap input   215 ps    port wire and five buffers of about 40 ps (t1: 205)
tap to sink         115 ps    tap, branch and leaf driver with their local wire
margin              20 ps     placement estimate against extracted wires
insertion           350 ps
tap inputs          7 ps      equal stages, wire and tap loads above every tap
tap and branch      25 ps     tap loads and the distance to each branch buffer
leaf driver         30 ps     a clock gate against a leaf buffer, 1 to 16 loads
leaf net            5 ps      at most 20 um
margin              13 ps     placement estimate against extracted wires
skew                80 ps
=================== ========= =====================================================

Run r15 gives these arrivals at SS, on placement estimates at the tree
stage (the same as run r11's, whose tree stage had the same inputs) and on
extracted wires after routing.

=============== ====================== =========================
Level           Tree stage (ps)        Extracted (ps)
=============== ====================== =========================
root            8.4
centre          46.7
band            91.5 to 91.6
split1          139.3 to 139.4
split2          176.8 to 177.2
tap             205.1 to 211.3
branch          233.5 to 259.0
leaf driver     257.2 to 293.6
sink            277.5 to 333.5         246.9 to 299.2
skew            56.0                   52.3
=============== ====================== =========================

The extracted insertion is about 30 ps below the estimate, since the trunks
on M6 and M7 have less resistance than the M5 wire of the estimate. The
skew moved by 3.7 ps.

At FF the same tree takes about 0.65 of its SS delays (run r15, extracted:
149.3 to 183.0 ps, skew 33.6 ps). Skew there only
matters for hold, which the flow repairs at FF with the tree in place.

Hold repair in the tree stage and in the shift-mode session estimates the
clock wires on M7 (release 1.2), not on M5 as the tree is built and
balanced. On release 1.1's tree the M5 estimate put the mean register
arrival at FF above the extracted one by 23 ps on ``clk_core``, 67 ps on
``clk_noc`` and 13 ps on ``clk_fab``, and the M7 estimate by -0.6, 17 and
1.6 ps; since the derates scale with the arrival, the M5 estimate asked
for hold buffers that the routed block did not need (461 of 468
input-port endpoints behind hold buffers held 11 ps or more of hold slack
on release 1.1's hand-off). That repair now keeps 4 ps of margin, not 8;
the repairs after global routing (6 ps) and on extracted wires (4 ps)
follow it. The ECO sessions read the extracted wires before the SDC, as
the sign-off does, so that the port budgets count from the sign-off's
reference register (run r25 failed hold by 0.4 ps at FF where the ECO
had read +5.0 ps). Run r26 holds 2,163 hold buffers (release 1.1: 2,576).

The unshared part of the tree between two sinks starts at the centre for
sinks in different bands (about 200 ps at SS) and at a split or tap buffer
for sinks in one band. The 5% OCV of the sign-off is applied by the timing
tools on that part and is not in this budget.

``clk_fab`` and ``clk_noc`` keep the tree builder's tree, built on their port
nets only, so their cloned gates also stand at the leaf level.

Power
-----

Power is estimated by the sign-off at TT, on the final netlist with
extracted wires, with the activity of the sustained workload (one point
every seven cycles at N = 4). Each SRAM counts twice there: its fixed share
of the specification (4 mW a 256x128 macro and 2.5 mW a 256x64 macro, as for
the IR-drop limit), and the internal power that its Liberty gives, all of it
at the clock pin, 1.345 pJ an edge. A macro clocked on every edge costs
2.69 mW at 1 GHz whether it is accessed or not, which was 26.9 mW of release
1.0's 90.0 mW.

Release 1.1 has a power goal of 72.0 mW at the workload and 22.2 mW
outside the SRAMs (``power_mw - macro_power_mw``). Run r24, release 1.1's
build, gives 63.02 mW and 21.83 mW, with 2.90 mW at the SRAM clock pins
(the power record of release 1.1 gives every part). Release 1.2 keeps both
goals and adds one of 11,300 um2 of cell area; run r26, its build, gives
62.44 mW and 21.25 mW (the area record of release 1.2 gives every part).

SRAM clock gates
~~~~~~~~~~~~~~~~

Each macro is clocked by its own gate, which is its leaf driver and stands
beside its clock pin. The gate opens in the cycles that may access the
macro.

========== ============================================= =====================
Macro      Gate enable                                   Against ``ce_in``
========== ============================================= =====================
bank k     point read of the bank, or fill write to it   equal
DIR0       walk start, or a command access to DIR0       equal
DIR1       every cycle of a walk, every command access   superset
========== ============================================= =====================

DIR1's chip enable is the chain step, which is decided from the macro
outputs late in the cycle, so its gate takes the registered walk state
instead. A walk's last cycle and a command access to DIR0 then clock DIR1
with ``ce_in`` low.

Every reader takes the read data in the cycle after the access: the
lane-select register of a bank (``data_valid``), the walk's key compare and
next-pointer select, and the command read return. With the clock stopped
the outputs hold the last word read. The kit's model makes them unknown
only on a clocked cycle with ``ce_in`` low, and no reader takes them in such
a cycle, as before.

The enable must set up at the gate's clock pin, which sees the edge about
one gate delay before the macro's pin. The enables are registered or come
through a few gates from registers (``read_active``, the fill beat register,
``walk_start``, the command state), so this costs the enable paths about
20 ps at SS against the old ``ce_in`` paths. Hold to the macro's pins is
repaired at FF with the gate in place. In run r24, release 1.1's build,
the worst setup slack through an SRAM gate's enable was +284.3 ps at SS
(bank 1) and the worst hold slack +105.9 ps at FF (bank 4), on the
hand-off (``scripts/gate_enable_slack.tcl``); the worst hold to an SRAM
pin was +3.8 ps (release 1.0: +4.4 ps). The candidate run r19 read
+207.3 ps, +89.8 ps and +3.9 ps. Run r26, release 1.2's build, reads
+154.0 ps at SS (bank 1) and +101.5 ps at FF (DIR1), and +4.5 ps of hold
to an SRAM pin (DIR1's write data).

The Liberty charges the clock pin's energy on every edge, selected or not.
A real macro's unselected cycle costs less than an access, so the saving
that the estimate shows for the gates is an upper bound. The fixed share of
each macro stays as the specification gives it.

Register gating
~~~~~~~~~~~~~~~

Registers that load only now and then stand behind clock gates in the RTL,
each gate cloned per leaf cluster. The NoC stages are not gated, because
the link carries no valid bit, and they keep exactly two stages each way.

In run r24, release 1.1's build, as in the candidate run r19,
``scripts/gating_report.py`` on the sign-off's power table
gives 9,034 of 9,539 clk_core registers behind a gate (94.7%), 992 of
1,097 on clk_fab (90.4%) and none of the 584 on clk_noc, with a
register-weighted enable duty of 0.146 on clk_core (release 1.0: 0.295).
Each totals block gate has a duty of 0.127, against 0.876 for the single
totals gate of release 1.0. The point pipeline at one point every seven
cycles was not gated further in release 1.1; the ungated registers are
1,194 in 196 groups (r19: 195), 1.99 mW, 1.21 mW of it in the NoC stages.
Run r26, release 1.2's build, gives the same shares (94.7%, 90.4% and
none).

Budgets
-------

Core cycle
~~~~~~~~~~

At SS the 1,000 ps core cycle loses 30 ps to uncertainty, 80 ps to skew,
about 25 ps to OCV on the unshared part of the clock tree and 5% of the data
path to OCV. That leaves about 820 ps for clock-to-output, logic and setup,
so the RTL is pipelined for about 800 ps at SS. The SRAMs have only a typical
view and take a 10% derate, which puts their clock-to-output near 250 ps.

A directory step is about 250 ps of macro read, 100 ps of key compare, 80 ps
of select and wire and 55 ps of macro setup, so about 500 ps.

Before the clock tree is built the flow adds the 80 ps skew allowance to the
setup uncertainty, so placed timing is judged with 110 ps at 1 GHz. Placed
timing at SS on that basis must be within 5% of the period (WNS above
-50 ps) before routing starts.

Ports
~~~~~

============ ========== ===============================================
Interface    Outside    Inside, at 1 GHz
============ ========== ===============================================
points       400 ps     600 ps less uncertainty for the skid buffer
brick fill   500 ps     500 ps to the fill header check
results      450 ps     550 ps from the result register
AHB-Lite     1,100 ps   1,400 ps at 400 MHz
NoC          500 ps     500 ps to the first stage, from the second
============ ========== ===============================================

Port registers are balanced after the clock tree to within 30 ps of their
interface's mean arrival, because the ``pt_`` and ``fill_`` registers sit in
the north, the ``res_`` registers in the south and the two NoC stage columns
at opposite ends of the die.

Size
~~~~

The requirements estimate about 50,000 placed instances, with a ceiling of
100,000. The estimate was made at N = 7, before the first synthesis.
N is now 4, the lowest value of its range of 4 to 7, so no choice of N
brings the block nearer. The size is therefore planned from what the
function needs at N = 4. Nothing in the counts below is padding, and no function has
been cut to reach them.

The synthesis of run r07 gives 65,949 standard cells and the ten SRAM
macros. Of these cells, 11,127 are flops. The ASAP7 flops, like the SDFH
scan flops that replace them one for one, have only an inverted output, and
5,061 of the 7,372 inverters in the netlist sit on a flop output. The
multiplier counts in parentheses come from a repeat of this synthesis that
also reports each module before flattening, and whose netlist is identical
to that of run r07.

========================= ======= ====== =================================================
Unit                      Cells   Flops  Needed for
========================= ======= ====== =================================================
point input               292     104    main and skid registers of 49 bits on ``pt_*``
pose transform            10,002  657    two carry-save product trees (5,767) for the
                                         nine 16 x 20 products in two cycles, voxel index,
                                         range and lever checks against per-pass bounds
pose-per-pass sequencing  852     417    active pose and head settings
brick resolve, queue      856     236    key split, slot of each key, waiting points
recent-brick table        1,990   724    16 entries of 39-bit key and 5-bit slot, with
                                         16 key compares
directory walk            779     101    DIR read register, 39-bit compare and next
                                         pointer select at the directory macros' pins
bank read, 8 banks        2,272   256    address and lane-select registers beside each
                                         bank, 8-to-1 lane select of 16 bits
corner gather             1,336   82     corner address register, un-permute by parity
read buffer               2,850   1,643  six reserved places, each a point with its
                                         eight corners
brick fill                384     142    header check, 128-bit beat register
interpolator              8,855   881    six carry-save multipliers (4,417) for the
                                         separable lerps, stage registers
residual and Jacobian     11,686  798    three 25 x 21 multipliers (5,868) for the
                                         lever-arm cross product, final adds, shift of
                                         the seven values by ``j_shift``, clamp
accumulator               16,626  2,613  four 22 x 22 MAC columns (5,916), 28 totals of
                                         64 bits (1,792 flops), four saturating 64-bit
                                         adds, operand select
result output             714     172    result register and skid, 30-beat sequence
fabric side, crossings    5,210   1,715  AHB slave, registers with the committed pose
                                         (397 flops), the four-phase pose crossing with
                                         the pose on both sides (826 flops), status
                                         mirror, reset synchronizers
NoC pass-through          1,168   584    two stages each way of 288 + 4 bits, and an
                                         inverter on each flop
other                     77      2      fabric copy of the core reset, ties and buffers
                                         added after flattening, fetch glue
total                     65,949  11,127
========================= ======= ====== =================================================

The residual and Jacobian (11,686 against 4,000) and the interpolator (8,855
against 5,000) exceed the per-unit split of the estimate (run r01) the most.

The table is run r07's synthesis. Release 1.1 changes three units: the
synthesis of run r24, release 1.1's build, gives 67,397 cells in its unit
report (67,387 in the sign-off's count), with 18,233 in the accumulator
(totals held in place, with their select copies and saturation flags),
286 in each bank read and 703 in the directory walk (SRAM gate enables).
Other units have moved since run r07 too; ``reports/synth_units.txt`` of
each run gives them all.

Release 1.2 changes no unit. Its reason is the starting utilization, 0.488
in release 1.1 against 48%, read from ``scripts/area_units.py`` (cells and
area by unit and by cell class, adding up to the floorplan's cell area):
Kogge-Stone adders took about 390 um2 more than Sklansky ones, in the
accumulator, the residual and Jacobian, the pose transform and the
interpolator. Adders therefore take the Sklansky carry map, which keeps
Kogge-Stone's carry depth with about half its prefix cells. Run r26,
release 1.2's build, synthesizes 63,741 cells and 9,237.6 um2 (1.1:
67,387 and 9,633.5), 10,055.5 um2 at the floorplan (1.1: 10,451.4), a
starting utilization of 0.480, and 73,624 cells and 11,171.4 um2 at
sign-off (1.1: 77,810 and 11,621.7). The area record of release 1.2 gives
every unit and class. The RTL did not change for it, except one comment.

From synthesis on, the flow adds 19,476 cells. Run r07 measured the steps
below in its databases. Tap cells (6,890) and the macros are not counted.

=============================================== ======== ========
Step, run r07                                   Change   Cells
=============================================== ======== ========
synthesis                                                65,949
synthesis buffers removed before placement      -3,637
buffers of the timing-driven global placement   +6,653
``scan_en`` tree in two levels                  +519
port buffers (559 inputs, 427 outputs)          +986
tie cells, one for each load                    +327
design repair (slew, capacitance, long wires)   +90
setup repair (173 buffers, 10 clones)           +183
placed                                                   71,070
clock tree                                      +1,561
setup repair after the tree                     +14
hold repair in ``func`` at FF                   +9,207
hold repair in ``shift``                        +3,356
repair after global route (192 hold buffers)    +217
after tree and repair                                    85,425
=============================================== ======== ========

The clock tree holds 1,037 buffers (10 of them SRAM leaf buffers), 454 dummy
loads and 70 delay buffers, of which 15 balance the port registers.

Run r11, with the designed tree, hold repaired at its causes and the
``scan_en`` upper levels built by halving, has 65,850 cells after synthesis,
71,961 placed, 75,015 after the tree and its repair and 76,527 at sign-off.
It holds 4,166 hold buffers, against 12,755 in run r07. Run r15, the
release run, has the same counts up to the tree and 76,521 cells at
sign-off, with 4,160 hold buffers.

The planned size at N = 4 is therefore about 66,000 cells after synthesis,
72,000 placed and at most 85,500 after the clock tree and hold repair. This is the
count that the function needs at N = 4, and it stays below the ceiling of
100,000.

Vt
~~

Flops and clock buffers are LVT. RVT and SLVT serve for repair, with SLVT at
most 35% of the cells.

ECO provision
-------------

A logic fix found after the base masks are made must be carried by the
metal layers alone. Release 1.3 therefore holds spare cells in its base
layers, and a scripted stage builds a functional change from them.

Spare mix
~~~~~~~~~

The fixes that this block's logic would need lie in the valid/ready chains,
the MAC sequencer, the resolve and walk control, the registers and the
crossings' control: an extra term in an enable or a ready, a condition on a
counter, a sticky flag. Each takes a few gates of two to four inputs, an
inverter or two, now and then a parity, and often a flop. A gate group
holds:

=============== ======= ================================================
Cell (LVT)      Count   Serves
=============== ======= ================================================
``INVx2``       2       polarity, and an XNOR with the XOR
``BUFx2``       1       a long wire, or a hold fix
``NAND2xp5``    1       two-input terms
``NOR2xp33``    1       two-input terms
``NAND3xp33``   1       three-input terms and state decodes
``NOR3xp33``    1       three-input terms and state decodes
``NAND4xp25``   1       four-input decodes
``AOI21xp5``    1       an enable with a set or clear term
``OAI21xp5``    1       an enable with a set or clear term
``AOI22xp5``    1       a two-way select
``OAI22xp5``    1       a two-way select
``XOR2xp5``     1       compares and counter bits
=============== ======= ================================================

The small drives keep a group near 1 um2, and LVT matches the flops and most
of the logic that a fix joins. A spare flop is an ``SDFHx1``, the design's
own scan flop.

Spread
~~~~~~

Every standard cell must have each gate type of the mix within 30 um
(Manhattan, centre to centre), and every register a spare flop of its own
clock within 60 um. Placement inserts the spares once, after global
placement, so that they go through repair, the clock tree, routing, fill
and sign-off like every other cell. The gate groups cover the rows with
Manhattan circles of 24 um: a checkerboard lattice of that pitch tiles the
plane with such circles, each point moves to the nearest row position, a
row position left bare gets a group of its own, and groups whose rows other
groups also reach are dropped. Each group stands as one strip of gates. The
spare flops cover each domain's registers the same way, with circles of
50 um centred on registers of the domain. The margins under the limits take
the strip's half width, the sampling of the rows, legalization and the
later repairs.

A spare gate has every input on its group's tie-low cell and its output
open, and is dont_touch, so no repair removes or resizes it. A spare flop has
D tied low, its clock on its domain's ungated clock, SE on ``scan_en``, and SI
and QN in a chain of its domain, so a flop taken into use has already been
tested. Spare flops are left free to change, because the tree builder stops
on a dont_touch register.

The spare check measures both distances on a database and lists the spares.
It runs in CI on the placement and among the own checks on the final
database.

Metal-only ECO
~~~~~~~~~~~~~~

An ECO starts from the released base, which it finds by content: the base's
database, DEF and netlist must match the digests recorded with the release
(``eco/base.sha256``), and a missing base is built again from the commit
that ``eco/base_commit`` names, in a work tree of its own, never from the
working tree's RTL. The change lives in a folder under ``eco/`` with its RTL
patch, its own bench and its sign-off configuration, and the design's RTL
does not take it. ``make metal-eco`` then:

- applies the patch to a copy of the RTL and synthesizes it with the flow's
  own script; that netlist is what the sign-off proves the patch against;
- finds the changed registers by simulating both netlists with register
  outputs, inputs and SRAM outputs as free inputs, and takes each changed
  register's fan-in cone from the new netlist, cut where a net equals one of
  the base;
- maps the cone onto the spare gate types, and new registers onto spare
  flops, and checks the patched base against the new netlist by simulation;
- connects the nearest free spares (a new register among its own unit's
  registers), names a spare flop taken into use after its register, and
  adds, moves or resizes no cell;
- routes the touched nets alone, on M2 to M6, in a scratch session that
  holds every other net's wires as obstacles, so that the power grid, the
  clock trunks and the other nets keep their wires, and reports each metal
  and via layer whose wires changed, since each is a mask; a held net that
  the router marks against a touched one is routed again with it;
- times the patch at SS and FF in every mode, mends hold with spare buffers,
  and stops where a fix would need a base-layer change.

``make metal-eco-signoff`` runs the sign-off on the change's configuration,
whose ``[frozen]`` table starts at the base database and keeps the base
layers, placement, clock tree, ports, pins, pin order and outline, and holds
V6 to M9 under ``layers``.
