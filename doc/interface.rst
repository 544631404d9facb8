Waiuku-ICP interface
====================

This note gives everything that is seen at the ports and registers of
``waiuku_icp``: the port list, the data formats, the register map, the exact
arithmetic of a pass, and the outcome wherever two requests can meet on one
address or resource. The bit-exact reference model in ``model/`` follows it
line by line, and the testbench is written from it.

Ports
-----

All ports are synchronous to the clock named in the table. The three clocks
are mutually asynchronous. The frequencies in the table are the rated ones,
and the behaviour and the bounds in this note hold at them.

=================== ===== ========= =========================================
Port                Dir   Clock     Meaning
=================== ===== ========= =========================================
clk_core            in              core clock, 1.0 GHz
clk_fab             in              fabric clock, 400 MHz (AHB-Lite)
clk_noc             in              NoC clock, 1.0 GHz
rst_core_n          in    (async)   core reset, active low
rst_fab_n           in    (async)   fabric reset, active low
pt_valid            in    clk_core  point offered
pt_ready            out   clk_core  point accepted when both are high
pt_data[63:0]       in    clk_core  point, see `Point format`_
fill_valid          in    clk_core  fill beat offered
fill_ready          out   clk_core  fill beat accepted when both are high
fill_data[127:0]    in    clk_core  fill beat, see `Brick fill`_
res_valid           out   clk_core  result beat offered
res_ready           in    clk_core  result beat taken when both are high
res_data[63:0]      out   clk_core  result beat, see `Results`_
ahb_hsel            in    clk_fab   AHB-Lite slave select
ahb_haddr[11:0]     in    clk_fab   byte address
ahb_htrans[1:0]     in    clk_fab   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite          in    clk_fab
ahb_hsize[2:0]      in    clk_fab   only 3'b010 (word) is legal
ahb_hwdata[31:0]    in    clk_fab
ahb_hready          in    clk_fab   bus HREADY
ahb_hrdata[31:0]    out   clk_fab
ahb_hreadyout       out   clk_fab
ahb_hresp           out   clk_fab   0 OKAY, 1 ERROR
noc_flit_in[287:0]  in    clk_noc   west edge
noc_credit_out[3:0] out   clk_noc   west edge
noc_flit_out[287:0] out   clk_noc   east edge
noc_credit_in[3:0]  in    clk_noc   east edge
test_mode           in    static    1 in scan modes
scan_en             in    static    scan shift enable, 0 in functional mode
scan_in[S-1:0]      in    shift     scan chain inputs
scan_out[S-1:0]     out   shift     scan chain outputs
=================== ===== ========= =========================================

S is ``SCAN_CHAINS`` in the package ``waiuku_pkg``. In functional mode
``test_mode`` and ``scan_en`` are 0.

Valid/ready links follow the usual rules. A beat is transferred in a cycle in
which valid and ready are both high at the rising edge. Once valid is raised,
the data and valid stay unchanged until the beat is transferred. The block
never makes ``res_valid`` or ``res_data`` depend on ``res_ready`` in the same
cycle, and ``pt_ready`` and ``fill_ready`` never depend on ``pt_valid`` or
``fill_valid`` in the same cycle.

Point format
------------

========== ========================================================
Bits       Field
========== ========================================================
[15:0]     x, signed 16-bit, sensor units
[31:16]    y, signed 16-bit
[47:32]    z, signed 16-bit
[48]       LAST: this is the last point of its pass
[63:49]    reserved, ignored
========== ========================================================

A pass is the run of points from the first point after a core reset, or
after a point with LAST set, up to and including the next point with LAST
set. The first point of a pass is called its head.

Pose and settings
-----------------

A pose commit carries one set of the values below from the fabric registers
to the core. Every point of a pass is processed with the set that was active
when its head entered the transform (see `Pose per pass`_).

============== ================ ===============================================
Value          Format           Use
============== ================ ===============================================
R[i][j]        signed 20-bit    rotation and scale, value R / 2^16
T[i]           signed 32-bit    translation, value T / 2^16 voxel
ORIGIN[i]      signed 24-bit    lever-arm origin, 1/256 voxel
MAX_RESIDUAL   unsigned 20-bit  largest accepted \|r|, 1/256 distance unit
LEVER_LIMIT    unsigned 24-bit  largest accepted \|lever[i]|, 1/256 voxel
J_SHIFT        unsigned 5-bit   right shift of J and r before the products
sequence       unsigned 16-bit  pose sequence number of the commit
============== ================ ===============================================

Arithmetic of a point
---------------------

Every operation below is on exact integers. ``>>>`` is an arithmetic right
shift (rounding toward minus infinity). Axis i is 0 for x, 1 for y and 2 for
z, and p = (x, y, z) is the point.

Transform
~~~~~~~~~

For each axis::

    s[i]   = R[i][0]*x + R[i][1]*y + R[i][2]*z + T[i]      (1/65536 voxel)
    v[i]   = s[i] >>> 8                                    (1/256 voxel)
    idx[i] = v[i] >>> 8                                    (voxel index)
    f[i]   = v[i] & 255                                    (fraction)
    lever[i] = v[i] - ORIGIN[i]

The point is rejected with the RANGE flag when any v[i] lies outside
[-8388608, 8388351], that is when idx[i] is outside [-32768, 32766], so that
idx[i] + 1 fits in 16 bits. Otherwise it is rejected when any \|lever[i]|
exceeds LEVER_LIMIT. A point rejected here looks up no brick.

Bricks and corners
~~~~~~~~~~~~~~~~~~

The eight corners of a point are the voxels (idx[0]+a, idx[1]+b, idx[2]+c)
with a, b, c in {0, 1}. Corner number k is a + 2b + 4c. A voxel (X, Y, Z)
lies in the brick whose key is::

    key = {Z >>> 3, Y >>> 3, X >>> 3}     (13 bits each, X in key[12:0])

and at the in-brick offset (x, y, z) = (X & 7, Y & 7, Z & 7). An axis
straddles two bricks when idx[i] & 7 is 7, so a point touches one, two, four
or eight distinct bricks. They are looked up in order of the lowest corner
number that touches each. The look-up of a point stops at the first brick
that is not found, and the point is then rejected.

Directory
~~~~~~~~~

The directory has two tables of 256 entries of 64 bits. DIR0 holds the chain
heads, DIR1 the overflow entries that the next pointers reach.

========== ======== ==================================================
Bits       Field    Meaning
========== ======== ==================================================
[38:0]     key      brick key
[43:39]    slot     brick pool slot, 0 to 31
[51:44]    next     DIR1 address of the next entry in the chain
[52]       last     no entry follows this one
[62:53]    reserved written as 0, ignored
[63]       valid    entry in use
========== ======== ==================================================

The head of the chain for a key is DIR0[hash], where::

    hash = key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ {1'b0, key[38:32]}

A walk reads entries one after another, starting with the head, and stops at
the first of these outcomes:

1. The entry is valid and its key equals the key: the brick is found at the
   entry's slot.
2. The entry is not valid, or its last bit is set: the brick is not found.
3. The entry is the WALK_LIMIT-th that the walk has read (a WALK_LIMIT of 0
   counts as 1): the brick is not found, and the WALK flag of the pass and
   STATUS.WALK_ERROR are set, and WALK_ERRORS counts one.

Otherwise the walk reads DIR1[next]. The block keeps a table of recently
found bricks, which changes the speed of a look-up and never its outcome.

A new WALK_LIMIT applies to every walk that starts after the CTRL value has
reached the core. A walk already in flight ends under the limit it started
with, and its point uses that outcome. No brick found under the old limit
answers a later look-up, because the table is cleared once that walk has
ended. A change made while a pass runs can therefore fall between two points
of the pass, or between two bricks of one point. Software that needs one
limit for a whole pass writes CTRL while no pass is running.

Brick pool
~~~~~~~~~~

A voxel is 16 bits: distance D in bits [15:4] (signed 12-bit) and weight W
in bits [3:0] (unsigned). The voxel at in-brick offset (x, y, z) of the
brick in slot s is held in bank ``{z[0], y[0], x[0]}``, word
``{s, z[2:1], y[2]}`` and lane ``{y[1], x[2:1]}``, where lane l is bits
[16l+15:16l] of the 128-bit word. A point's eight corners therefore lie in
eight different banks.

Interpolation
~~~~~~~~~~~~~

Let D[a][b][c] and W[a][b][c] be the distance and weight of corner a + 2b +
4c. The point is rejected when any W is 0. With the weights::

    wx[0] = 256 - f[0]   wx[1] = f[0]     (and alike for wy, wz)

the distance and the gradient are::

    d  = (sum over a,b,c of wx[a]*wy[b]*wz[c]*D[a][b][c]) >>> 16
    gx = (sum over b,c of wy[b]*wz[c]*(D[1][b][c] - D[0][b][c])) >>> 8
    gy = (sum over a,c of wx[a]*wz[c]*(D[a][1][c] - D[a][0][c])) >>> 8
    gz = (sum over a,b of wx[a]*wy[b]*(D[a][b][1] - D[a][b][0])) >>> 8

so d is in 1/256 distance units and fits 20 signed bits, and each gradient
component is in 1/256 distance units per voxel and fits 21 signed bits.

Residual and Jacobian
~~~~~~~~~~~~~~~~~~~~~

The residual is r = d. The point is rejected when \|r| exceeds MAX_RESIDUAL.
Otherwise, with l = lever::

    e[0] = (l[1]*gz - l[2]*gy) >>> 8
    e[1] = (l[2]*gx - l[0]*gz) >>> 8
    e[2] = (l[0]*gy - l[1]*gx) >>> 8
    e[3] = gx     e[4] = gy     e[5] = gz     e[6] = r

and each value is scaled and limited::

    J[n] = clamp(e[n] >>> J_SHIFT, -2097151, 2097151)    n = 0 to 5
    q    = clamp(e[6] >>> J_SHIFT, -2097151, 2097151)

A clamp that changes its value sets the OVERFLOW flag of the pass. The point
is then accepted with the clamped values.

Products and totals
~~~~~~~~~~~~~~~~~~~

An accepted point adds 28 products to 28 signed 64-bit totals, in this order:

=========== ==========================================================
Total       Product
=========== ==========================================================
0 to 20     J[i]*J[j] for i <= j, row by row: (0,0), (0,1) ... (0,5),
            (1,1) ... (1,5), (2,2) ... (5,5)
21 to 26    J[i]*q for i = 0 to 5
27          q*q
=========== ==========================================================

Each addition saturates at -2^63 and 2^63-1. A saturated addition sets the
OVERFLOW flag of the pass. So does the accepted point that takes the inlier
count of a pass past 2^20. Totals are added in point order, so saturation is
exact.

Results
-------

After the last point of a pass has been accumulated, the block sends 30
beats on ``res_*``:

====== ====================================================================
Beat   res_data
====== ====================================================================
0-27   the 28 totals in the order above
28     [63:32] rejected points of the pass, [31:0] accepted points (inliers)
29     [63:48] pose sequence number, [47:16] pass number, [2] RANGE,
       [1] WALK, [0] OVERFLOW, other bits 0
====== ====================================================================

The pass number counts passes from 0 after each core reset. The flags are
set by any point of that pass, as described above. The counts are
32-bit and every point of the pass is counted once, as accepted or rejected.
The totals and flags are cleared after beat 29 is taken, and points of the
next pass are accumulated only after that.

Pose per pass
-------------

The core holds at most one pending pose and one active pose. A pose commit
that reaches the core becomes the pending pose, replacing an earlier pending
one. When the head of a pass reaches the transform:

- if a pose is pending, it becomes the active pose and the head is taken;
- otherwise, if CTRL.KEEP_POSE is 1 and a pose is active, the head is taken
  with that pose;
- otherwise the transform takes no point (``pt_ready`` is low) until a
  commit arrives, or until KEEP_POSE 1 applies while a pose is active.

Every point of the pass then uses the active pose, and every setting that
came with it, whatever commits arrive later. A core reset clears both the
pending and the active pose, so after it the transform waits for a commit
whatever KEEP_POSE says. The result of a pass reports the sequence number of
its pose. STATUS.POSE_LOADED is 1 while the core has an active or pending
pose.

A commit made while a pass is in flight therefore applies from the head of
the next pass. A commit that reaches the core in the same cycle as a head
may apply to that pass or the next one; the result's sequence number tells
which.

Brick fill
----------

A fill packet is one header beat and 64 data beats. A header beat has the
slot in bits [4:0], zero in bits [31:5] and ``96'h574149554B5546494C4C4844``
in bits [127:32]. Data beat j writes the whole word ``{slot, j[5:3]}`` of bank
``j[2:0]``, so a packet lays a brick out in bank-word order.

After a core reset the block expects a header. A beat that is expected to
be a header and is not one is dropped: STATUS.FILL_LOST is set and
FILL_DROPPED counts one. The block keeps dropping beats one at a time until a
header arrives, so a packet cut short by a core reset costs only its own
remaining beats.

A point read uses all eight banks in one cycle and has priority. A data
beat waits for a cycle without a point read, and ``fill_ready`` is low
meanwhile. A point that reads a slot while a packet is writing it gets old or
new voxels in any mix, so software must not map a slot in the directory
while it is being filled.

Register map
------------

Registers are 32 bits wide and are accessed with word transfers at aligned
addresses. Reserved bits read as 0 and are ignored when written.

======= ============== ====== ========= =======================================
Offset  Name           Access Reset     Contents
======= ============== ====== ========= =======================================
0x000   ID             RO     57494350  block identifier
0x004   CTRL           RW     00001000  [0] KEEP_POSE, [15:8] WALK_LIMIT
0x008   STATUS         RO/W1C 0         see below
0x00C   COMMIT         WO     0         writing bit 0 as 1 sends a commit,
                                        reads 0
0x010   POSE0-POSE11   RW     0         R00 R01 R02 T0 R10 R11 R12 T1 R20 R21
 -0x03C                                 R22 T2; R in [19:0], T in [31:0]
0x040   ORIGIN_X       RW     0         [23:0]
0x044   ORIGIN_Y       RW     0         [23:0]
0x048   ORIGIN_Z       RW     0         [23:0]
0x04C   MAX_RESIDUAL   RW     0         [19:0]
0x050   LEVER_LIMIT    RW     0         [23:0]
0x054   J_SHIFT        RW     0         [4:0]
0x058   POSE_SEQ       RO     0         [15:0] sequence number of the last
                                        commit sent
0x060   DIR_INDEX      RW     0         [8] table (0 DIR0, 1 DIR1), [7:0]
                                        address
0x064   DIR_DATA_LO    RW     0         entry bits [31:0]
0x068   DIR_DATA_HI    RW     0         entry bits [63:32]
0x06C   DIR_CMD        RW     0         write [1:0]: 1 read, 2 write, 0 and 3
                                        no command; read: [0] busy
0x070   PASS_COUNT     RO     0         [15:0] result sets sent
0x074   WALK_ERRORS    RO     0         [15:0] walks ended by WALK_LIMIT
0x078   FILL_DROPPED   RO     0         [15:0] fill beats dropped
0x07C   ABORT_COUNT    RO     0         [15:0] commits and directory commands
                                        abandoned by a core reset
0x080   CONFIG         RO               [3:0] MAC_COLUMNS, [15:8] SCAN_CHAINS
======= ============== ====== ========= =======================================

The counters wrap. PASS_COUNT, WALK_ERRORS and FILL_DROPPED are kept in the
core and are cleared by a core reset. A count reaches the fabric registers
at most 16 fabric cycles after the core clock edge of its event (the
transfer of beat 29, the acceptance of the fill beat that is dropped, or the
end of the walk), and so does the STATUS bit that the event sets. A fabric
reset alone sets the fabric copies of the counts and STATUS.POSE_LOADED to 0
until the core's values reach them again, at most 8 fabric cycles after
``rst_fab_n`` rises.

STATUS bits:

===== ============ =========================================================
Bit   Name         Meaning
===== ============ =========================================================
0     CORE_RESET   RO, the core is in reset as seen from the fabric side
1     POSE_LOADED  RO, the core has an active or pending pose
2     COMMIT_BUSY  RO, a commit is on its way to the core
3     DIR_BUSY     RO, a directory command is in progress
8     ABORTED      W1C, a core reset abandoned a commit or directory command
9     WALK_ERROR   W1C, a walk ended by WALK_LIMIT
10    OVERFLOW     W1C, a pass ended with its OVERFLOW flag set
11    FILL_LOST    W1C, a fill beat was dropped
===== ============ =========================================================

A write of 1 clears a W1C bit only for the events that reached the fabric
before the data phase of the write. An event that reaches the fabric in that
data phase, or later, sets the bit again.

Software access
---------------

The slave inserts no wait states in normal operation and answers OKAY,
except as follows. An ERROR response takes two cycles, as AHB-Lite requires.

- An address not in the map, a transfer whose ``ahb_hsize`` is not 3'b010,
  or an unaligned address gets ERROR and has no effect.
- A write to a read-only register has no effect and gets OKAY.
- While COMMIT_BUSY is 1, a write to POSE0-POSE11, ORIGIN_X-Z,
  MAX_RESIDUAL, LEVER_LIMIT, J_SHIFT or COMMIT gets ERROR and has no effect.
- While DIR_BUSY is 1, a write to DIR_INDEX, DIR_DATA_LO, DIR_DATA_HI or
  DIR_CMD gets ERROR and has no effect.
- While CORE_RESET is 1, a write to COMMIT or DIR_CMD gets ERROR.
- A write to CTRL is never refused. Its value applies to every walk that
  starts, and to every head that reaches the transform, or waits there, 8 or
  more core cycles after the data phase of the write ends, or 28 or more
  when it waits for an earlier CTRL value that is still crossing. It is sent again after every
  core reset and every fabric reset, and after either reset it reaches the
  core before any commit.
- A transfer whose data phase meets the internal reset of the fabric side,
  which lasts a few cycles after ``rst_fab_n`` rises, gets wait states and is
  carried out once the reset has ended. A transfer addressed after
  ``rst_fab_n`` rises is always carried out. A transfer that is still in reset
  after four wait states ends with OKAY in the next cycle and has no effect,
  which happens only to a transfer addressed while ``rst_fab_n`` is low.

COMMIT_BUSY and DIR_BUSY read 1 from the transfer after the write that starts
them, so the refusals above apply from that transfer on.

A COMMIT write copies the pose and settings registers and the next sequence
number into the transfer, so later writes to them never change a commit in
flight. POSE_SEQ counts commits from 1 after a fabric reset and wraps from
65535 to 0.

Directory commands
~~~~~~~~~~~~~~~~~~

Software owns the directory. To write an entry it sets DIR_INDEX,
DIR_DATA_LO and DIR_DATA_HI and writes 2 to DIR_CMD. To read one it sets
DIR_INDEX and writes 1, waits until DIR_CMD.busy is 0, and reads the entry
from DIR_DATA_LO and DIR_DATA_HI.

A command is ordered with the points. There is one point in the stream at
which it takes effect: every earlier point has finished all its brick
look-ups and its pool read with the old directory, and every later point uses
the new one. The boundary is drawn where points enter brick resolve, and
the points that are still in the point input and the transform at that time
may fall on either side. Number the points in the order in which they are
taken, and let n be the last one taken when the data phase of the DIR_CMD
write ends. Points up to n - 9 use the old directory, points taken after
busy reads 0 use the new one, and the points between may use either, with
one boundary.

The command reaches the core at most 12 core cycles after the data phase of
the DIR_CMD write ends. It waits until every fill beat accepted before then
has been written to the pool, and later beats wait for the command. So when
busy returns to 0 after a write, no point in flight can still read the slot
that the old entry named. Software starts a refill of that slot only once
busy reads 0, because beats accepted before the command reaches the core are
written ahead of it. A command never waits for ``res_ready``.

Outcomes where requests meet
----------------------------

================================ =============================================
Requests                         Outcome
================================ =============================================
directory command and walks      the command waits for the walk in flight and
                                 takes effect between two points, as above
directory command and fills      a command waits for every fill beat accepted
                                 before it reaches the core, and later beats
                                 wait for the command
fill data beat and point read,   the point read goes first and the data beat
one bank                         waits
pose commit and pass end         a commit applies from the next head that
                                 reaches the transform after it; a tie with a
                                 head may go either way
two commits before a head        the later one replaces the earlier
AHB access during a reset        wait states during the fabric's internal
                                 reset; ERROR for COMMIT and DIR_CMD while the
                                 core is in reset
CTRL write during a transfer     carried out; CTRL has its own path
WALK_LIMIT change and a walk     the walk in flight keeps its limit, and the
                                 new one applies from the next walk
================================ =============================================

Resets
------

Each reset port drives a synchronizer in its own domain, and the synchronized
reset is applied synchronously to every register of that domain, clock gates
being held open while their unit is in reset. With ``test_mode`` high the
reset ports act directly, so the tester controls reset.

``rst_core_n`` alone clears the core pipeline, the pending and active pose,
the recent-brick table, the fill framing, the totals and the core counters.
The SRAM contents, and so the directory and the brick pool, are kept. A
result set in progress is lost. The fabric registers are kept. Each commit
or directory command pending at the time is abandoned, sets STATUS.ABORTED
and counts one in ABORT_COUNT. A CTRL value in flight is sent again and is
not counted. Whether a commit or directory write that was abandoned had
taken effect is not reported, but it took effect whole or not at all. An
abandoned directory read leaves DIR_DATA_LO and DIR_DATA_HI unchanged. While
the core is in reset, ``pt_ready`` and ``fill_ready`` are low and
``res_valid`` is low.

``rst_fab_n`` alone resets the fabric registers, CTRL among them, and clears
STATUS, POSE_SEQ and ABORT_COUNT. The core keeps its active and pending pose,
and CTRL's reset value is sent to it when the reset ends. A transfer in
flight is abandoned with the same whole-or-nothing rule, because the transfer
payload is held in registers that a reset does not change.

The NoC stages have no reset.

Each reset must be held low for at least 16 cycles of ``clk_fab`` and 16
cycles of ``clk_core`` (40 ns at the rated frequencies), with both clocks
running. This covers both synchronizers, the other side's view of the reset
and the clearing of every handshake. ``clk_noc`` is not needed. Both resets
may be asserted together, in any order and at any time.

NoC pass-through
----------------

``noc_flit_out`` is ``noc_flit_in`` delayed by exactly two ``clk_noc``
cycles, and ``noc_credit_out`` is ``noc_credit_in`` delayed by exactly two
cycles. The block never decodes the link, and no reset touches it, so no flit
or credit is lost around a reset.

Throughput
----------

The accumulator takes one accepted point every 28/N cycles, where N is
``MAC_COLUMNS`` (CONFIG[3:0]). A rejected point issues no products. The
accumulator takes it in one cycle while an accepted point issues its
products, so it takes no accumulator time. Only when no accepted point is in
progress, as at the start of a pass, does it delay the next accepted point,
by one cycle. Every other unit sustains at least one point every two cycles
when the bricks are in the recent-brick table, and the read buffer ahead of
the interpolator absorbs points that need several look-ups. With every brick
resident and neither link stalled, the rate in the middle of a long pass is
within 2% of 1000 N / 28 points per microsecond at 1 GHz.

At the end of a pass the accumulator stops until beat 29 has been taken, and
the first products of the next pass issue two cycles after that. At N = 4,
with ``res_ready`` high, this adds 35 cycles to the MAC time of the pass's
points, and more when ``res_ready`` holds the result beats back.
