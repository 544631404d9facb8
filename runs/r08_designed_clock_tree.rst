r08 Designed clock tree, hold at its causes and a working ECO stage
===================================================================

Run r08 rebuilt the block from synthesis in ``build/run08`` on 8 threads,
stage by stage with ``make`` in a checkout of the committed scripts
(commits 9c38184 to f4f7e0f, each stage's inputs unchanged since the stage
ran). It carries the WALK_LIMIT change of the RTL, the ``clk_core`` tree of
the specification (Clocking), the cloned clock gates, the ``scan_en`` root
buffer, the 2.16 um gap between the directory SRAMs, and the ECO stage in
both modes.

Tree trials
-----------

Two trials took run r07's synthesis and floorplan through placement and the
tree stage on 4 and 6 threads. They judged the tree on placement estimates,
with clock wire at M5's 19 ohm/um.

========================= =========== =========== ===========
Figure at the tree stage  t1          t2          r08
========================= =========== =========== ===========
leaf clusters, at most    24          16          16
tap buffers a tap point   1           1 to 4      1 to 4
clock gates after cloning 821         973         1,222
clk_core insertion (ps)   284 to 362  275 to 339  285 to 341
clk_core skew (ps)        77.2        64.0        56.2
func hold buffers         2,349       2,582       2,945
========================= =========== =========== ===========

In t1 the latest sinks hung from an ICGx4 with 24 registers (65 ps) behind
a branch buffer that shared one tap buffer with 17 others, and the earliest
from a BUFx4 leaf with two registers (26 ps). The leaf clusters went down to
16, a tap point got as many tap buffers as it needs for eight branch
buffers each, and the leaf buffers became BUFx2. Run r08 also made the
gates LVT and bounded the branch groups to 30 um, after the review of the
clock structure (design review, C1 to C12).

The arrivals by level of run r08's tree stage, in ps:

======== ====== ========= ========= ========= =========
Level    Pins   SS early  SS late   FF early  FF late
======== ====== ========= ========= ========= =========
root     1      8.9       8.9       4.7       4.7
centre   1      47.3      47.3      31.1      31.1
band     2      91.9      92.0      61.9      62.0
split1   4      139.8     140.1     94.1      94.4
split2   8      177.4     178.1     117.7     118.3
tap      38     205.8     212.2     135.5     140.2
branch   272    233.9     261.7     152.7     180.0
leaf     1,201  261.1     302.4     169.3     204.2
sink     9,457  284.9     341.1     184.5     225.4
======== ====== ========= ========= ========= =========

The port registers came within 12.2 ps (``pt_``), 9.8 ps (``fill_``) and
8.1 ps (``res_``) of their interface's mean at SS, against 30 ps.

Stages
------

===================== =========== ==============================================
Stage                 Time (s)    Result
===================== =========== ==============================================
synthesis             110         65,860 cells
floorplan, power grid 14, 114     dir0 2.16 um above dir1
placement             685         73,185 cells, 1,118 gate clones, 94 leaf
                                  buffers, ``scan_en`` in 3 levels and a root
tree and repair       260         +17.3 ps setup, +3.7 ps hold at FF
shift-mode hold       81          2,000 buffers (the 5% cap), -3.5 ps left
global route          132         no overflow, +5.2 ps setup, +6.2 ps hold,
                                  no trunk net below M6 (394 nets)
detailed route        1,205       no marker
===================== =========== ==============================================

Hold by endpoint class
----------------------

The class of each hold buffer is that of the pin its chain ends on. Run
r07's counts are taken from its final database, run r08's after the ECO.

===================== ======= =======
Class                 r07     r08
===================== ======= =======
SRAM inputs           104     105
scan SI               7,254   1,085
input ports           2,745   2,224
register to register  2,652   1,538
output ports          0       3
total                 12,755  4,955
===================== ======= =======

The scan SI buffers fell most, since the flops of one leaf follow each
other in a chain. The input ports keep most of theirs. Their cause is the
minimum input delay of 0 against the mean register arrival, which the
specification (Ports) gives to the chip level, so it was not changed here.

ECO on the routed database
--------------------------

On its own extraction the routed database had +48.4 ps of setup at SS and
+1.3 ps of hold at FF in ``func``, and -9.9 ps of hold in ``shift``. The
``func`` session repaired hold with 7 new or resized cells, and the
``shift`` session with 11.
